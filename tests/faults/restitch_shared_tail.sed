# Move one functional load during restitching, as a tail that shares a repair
# buffer with the last flop's functional loads does: the D input of the first
# flop of chain 0 is fed from its own scan link. The check of functional
# drivers must stop the stage.
/^  set removed \[restitch_remove_dangling\]/a\
  set moved [dict get [lindex [lindex $groups 0] 2 0] inst]\
  [$moved findITerm D] disconnect\
  [$moved findITerm D] connect [lindex $heads 0]
