# Virus activity with fewer toggles

# deliberate test bug: every net toggles 3% less often than the simulation
# counted, which moves the virus total away from sign-off's by more than the
# cross-check allows.
BEGIN { FS = OFS = "\t" }
NR == 1 { print; next }
{ $2 = $2 * 0.97; print }
