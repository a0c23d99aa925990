grade-04: LVT gates from the clock tree stage, stopped at global routing
=========================================================================

grade-03 stopped on the enable of the decode core's gate copy. This run starts three gates as LVT at the clock tree
stage, before the tree is built (``CLOCK_GATES_LVT`` in the grade's settings): the decode core's gate, the ingress
gate and the bit store's decode data gate. The stage log shows each swap::

   Clock gate u_decode_core.u_core_gate.icg: ICGx2_ASAP7_75t_R -> ICGx2_ASAP7_75t_L
   Clock gate u_ch_ingress.u_main_gate.icg: ICGx2_ASAP7_75t_R -> ICGx2_ASAP7_75t_L
   Clock gate u_bit_store.u_decode_data_gate.icg: ICGx2_ASAP7_75t_R -> ICGx2_ASAP7_75t_L

The first try stopped at once, since the floorplan stage holds the unit gates with dont_touch, which the swap now
lifts and sets again. Synthesis and placement are grade-03's, as their inputs did not change.

On the global routes the gate copy's enable improved from -36.2 to -20.1 ps, but the repairs left loop stage B
at -22.1 ps, again over the 15.4 ps from which detailed routing starts::

   Error: route.tcl, 55 setup misses by 22.1 ps on the global routes, so detailed routing is not started

================================================================================  ==========
Worst paths on the global routes                                                  Setup (ps)
================================================================================  ==========
Loop stage B, ``r1_metric_state[120]`` to ``r2_metric_step[24][4]``               -22.1
Slot 2's ``state[1]`` to the decode core's gate copy ``clone_1_...``              -20.1
Loop stage B, ``pass_bits[116]`` to ``r2_metric[20][3]``                          -19.0
================================================================================  ==========

Stage B's path is the metric adder of one column: 13 cells after three repeaters that drive 21 fF each at 93 ps of
slew, all LVT but one full adder. Its launching register is clocked 80 ps after the capturing one (481.2 against
401.5 ps), since the metric state sits below the stage's operand gate. The repairs on the global routes had LVT as
their fastest cells and left 7 ps over the start rule on this path and on the enable. The TNS was -255 ps, so only a
few endpoints were short. grade-05 lets the grade's repairs take SLVT cells as well, on the paths that they repair.
