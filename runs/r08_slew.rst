Slew on the register-port nets
==============================

Run r07 failed ``electrical`` on six pins 1 to 9 ps over the 320 ps slew limit
at SS, all on register-port nets. Run r08 rebuilt r07 from the clock tree with
slew and capacitance repaired to 90% of their limits after the tree and again
on the global routes. The repair on the global routes buffered five nets
(10 buffers), and the router ended with no marker. Setup at SS was +27.0 ps
and hold +9.3 ps in the flow's extracted timing.

Sign-off of ``electrical`` and ``slack`` alone still found two pins over:

::

   FAIL  electrical   11 of 13 items passed, 178 s
           fail slew/func/SS: 2 pins over; worst place2226/A 0.3246 ns (at most 0.32), u_cfg_regs.cell_1096/A1 0.3203 ns (at most 0.32)

Both pins hang on one net, ``_40159_``, driven by the QN output of the scan
flop ``u_cfg_regs.access_wdata_i[1]`` at x = 79 um and reaching a buffer at
x = 160 um. Its wire capacitance is 18.8 fF on the global routes and 21.8 fF
once extracted, and its slew at ``place2226/A`` 285.5 ps estimated against
324.6 ps extracted, 14% apart. A 10% margin let it through, so slew and
capacitance are now repaired to 80% of their limits.

The clock padding of r07 and r08 reached only part of the clock drivers:
``set_placement_padding -instances`` matched no cell whose name holds an
escaped bracket, which is every buffer and gate of the gated branches. The
padding now goes to the legalizer per database instance, for all 513 clock
drivers. Both changes go into the next full build; r08 had no full sign-off.
