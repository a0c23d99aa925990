grade-01: release 1.6's layout at 769 ps, and the plan of the 1.3 GHz grade
===========================================================================

Release 1.8 adds a 1.3 GHz grade of the block, laid out again from release 1.7's function in release 1.6's outline
and pins. Before the flow changed, release 1.6's routed layout (final DEF sha256 833ce651..., the layout of release
1.7 without its metal change) was timed against the grade's constraints (``constraints/func_1g3.sdc``: 769 ps, port
budgets of 305 and 347 ps, the same uncertainty, derates and exceptions). This record sorts what fails by path class,
gives the cause of each class and the fix that the grade's layout plans for it.

Sign-off timing at 769 ps
-------------------------

A sign-off run of the timing group alone, on a scratch configuration that is the grade's with release 1.6's files and
function, read the layout with sign-off's own extraction::

   FAIL  slack        32 of 33 items passed, 479 s
           fail setup/func/SS: -0.047286 ns (at least 0), u_bit_store.g_macro[8].u_sram.u_macro/rd_out[19] to
           u_bit_store.drain_read_data[19]$_DFF_P_/D; 2247 of 26270 endpoints miss, by 35.46 ns in all
   figures: period_ns=10 setup_slack_ns=-0.047286 hold_slack_ns=0.002223 timed_endpoints=62467 ...

Every other check of the group passed (electrical, parasitics, corners, exceptions, constrained, clocks, sdc). Hold
at FF does not depend on the period and stays at release 1.6's +2.2 ps.

Failing paths by class
----------------------

``make path-classes`` (``scripts/path_classes.tcl``) times every endpoint at SS for setup and at FF for hold on the
sign-off parasitics, one corner a session, and sorts it into the first class that it matches. The same layout at
833 ps is given beside it. Slacks are in ps.

==========================  =========  ========  =========  ==========  ==========  ======================
Class                       Endpoints  Failing   Worst      TNS         Worst at    Worst hold at FF
                                       at 769    at 769     at 769      833
==========================  =========  ========  =========  ==========  ==========  ======================
Loop stage A                1,284      940       -46.0      -16,402.6   +18.0       +28.2
Loop stage B                1,088      176       -39.6      -3,417.2    +24.4       +11.5
Loop stage C                850        367       -46.1      -5,869.0    +17.9       +19.2
Loop stage D                5,153      295       -38.8      -3,126.3    +25.2       +52.5
Gate enables, decode core   249        54        -41.4      -1,056.6    +22.6       +84.1
Gate enables, other units   120        27        -40.7      -450.1      +18.1       +82.7
Macro inputs                2,376      94        -42.2      -1,117.7    +21.8       +16.4
Macro read data             316        105       -47.3      -1,793.6    +16.7       none
Input ports                 115        1         -7.2       -7.2        +31.8       +10.3
Output ports                68         0         +28.3      0           +64.3       +89.2
Scan hops                   11,727     0         +148.6     0           +212.6      +2.2
Reset                       63         1         -4.1       -4.1        +59.9       +31.4
Other                       2,929      187       -38.1      -2,217.7    +25.9       +12.1
==========================  =========  ========  =========  ==========  ==========  ======================

Each register-to-register class lost exactly the 64 ps of period, and the input ports 39 ps (the period less the
25 ps that their budget gave up). The worst path of each class is the same path at both periods, except for the
gate enables of the other units (a channel input into the ingress gate at 833 ps, a slot select into the bit store's
decode data gate at 769 ps). The failing paths have 6 to 15 cells, 3 to 16% of their delay in wires, and
are mostly RVT (between 5 and 12 of their cells; the synthesis of release 1.6 mapped to RVT alone and the layout's
repairs took LVT only where 833 ps needed it). None has an SLVT cell.

Causes
------

Check-update loop (stages A to D)
   Stage A runs from the code table's row selects through four buffers of a 32- to 43-fanout select tree into 14
   levels of the metric operands; stage C runs from stage B's bits through the update; stage D from the flip unit's
   row write into the check array and its converged flag. Their launching registers sit below the decode core's gate
   copies, 61 to 81 ps later in the tree than the capturing registers, so the skew works against them. The logic is
   that of an 833 ps synthesis.

Gate enables
   The core gate's copies are clocked 283 ps before the sequencer's registers that drive their enables, so the
   enable path has about half a period. At 769 ps the ring-slot decode (10 cells, all RVT) misses by 41 ps. The
   bit store's data gates have the same form with the slot selects.

Macros
   A slot macro's read data leaves 240 ps after its clock (the typical view derated by 10%), and the drain's read
   register is clocked 77 ps earlier than the macro, so six cells and 88 ps of wire across the band miss by 47 ps. The
   macro inputs (chip enable from the drain's read enable) miss by 42 ps through nine cells and 81 ps of wire.

Ports
   One channel input, ch_axis_tdata[12] into the ingress register, misses by 7.2 ps. It has three cells and
   68 ps of clock skew against the register that the budgets count from. The output ports keep +28.3 ps.

Scan hops and reset
   Scan hops keep 149 ps of setup. The reset synchronizer's output reaches the bit store's selects through eight
   cells and misses by 4.1 ps.

Other
   The decode data path of the bit store (slot selects into the read data registers) and the sequencer's stage
   registers, in the form of the macro read path without the macro.

The plan
--------

The RTL stays the locked one, the loop keeps its four cycles, and the outline, pins, macros' places, power grid,
spare grid and clock structure stay as release 1.6 has them, so that the grade takes the same place in the chip. The
fixes go in by class, where the path shows the cause.

Synthesis at the grade's clock (every class)
   The patched RTL is synthesized for 769 ps. With RVT alone, synthesis's layout estimate missed the clock by 75 ps
   on the core gate's enable and by 39 ps on loop stage B, and synthesis reported that more effort would seldom meet
   it. With RVT and LVT both offered it met with 4 ps to spare, in 50,951 cells against 55,636, and 25.8% of them LVT
   (13,143, mostly drives of xp33 and xp67). The synthesis of the 1.2 GHz part keeps RVT alone, so its netlist does not move.
   The grade's synthesis setting is ``SYNTH_VT`` in its sub-make (``tools/grade.mk``).

Threshold and drive (loop, macros, gate enables)
   The layout's repairs size and swap to LVT as for the 1.2 GHz part, and the ECO stage returns to RVT every LVT cell
   that a path with 20 ps of slack does not need. SLVT stays out of the repairs while the LVT build closes: an SLVT
   cell leaks 6.4 times its LVT twin at SS (NAND2x1: 3.6 nW LVT, 23.1 nW SLVT, 0.5 nW RVT). It comes in, on the worst
   paths alone, only if a class still fails after the skew stage.

Placement and unit regions
   The placement is timing driven along the data flow as before. The loop's cells lie in the decode core's region
   between the check array and the flip unit, so no region changes while the loop's wire share stays under 10%.

Macros' places
   The nine macros stay on the south edge where release 1.6 placed them, since the outline, the pins and the power
   grid are held. The macro paths are left to the repairs and to the skew stage, whose first path family is the slot
   macros' read data into the drain.

Clock tree, gates and useful skew
   The tree keeps its spine, taps and delay chains. Each gate's chain below it is set from its enable slack less
   60 ps at SS, so the grade's tighter enables take shorter chains by themselves. The skew stage swaps clock cells
   between RVT and LVT on the worst paths' launching or capturing branch, with hold checked again at FF, and is the
   last setup step before the finish.

Ports and reset
   The port budgets count from the register at the mean clock arrival. The port registers' spread must stay within
   38.5 ps (5% of 769 ps); release 1.6 had 20.7 ps. The one failing input and the reset path are left to the
   synthesis at 769 ps and the repairs.

Leakage that the threshold mix may spend
   Release 1.7 at 1.2 GHz: full load 26.525 mW and partial load 10.489 mW with the macros, 0.121 mW under 40%. Its
   standard-cell leakage at SS is 0.163, 0.177 and 0.200 mW at full, partial and idle load (the cells' states
   differ), and the macros' 1.160 mW counts at every load. At 1.3 GHz the dynamic parts of both loads rise by 833/769,
   to 27.30 and 9.91 mW. Partial load then stays under 40% while 9.91 + 1.16 + L <= 0.4 (27.30 + 1.16 + L), for a
   standard-cell leakage L up to about 0.49 mW, if nothing but the clock changed. The faster cells and the hold
   buffers also add dynamic power, so the allowance is set from the first layout's measured margin and not from
   this estimate (finding J2): that layout kept 0.085 mW under 40%, which leaves 0.141 mW of leakage. SLVT stays out
   of the repairs, and each run record gives the three loads and the leakage.

Hold at FF
   Hold does not change with the period, but LVT cells are faster at FF as well, so the short paths lose hold. Release
   1.6's worst hold is +2.2 ps on a scan hop between check-array rows. The route hook repairs hold with a 3 ps
   margin and the ECO stage with 14 ps on the router's extraction, and the skew stage checks hold at FF again on
   OpenROAD's extraction before it keeps a move. The hold buffers that the ECO stage adds are counted in each run
   record (its list of added cells).

Review
------

A reading of the specification, the grade's targets and this plan, with the grade's first layout (grade-02) at
hand, found J1 to J7 of the design review. Three are moderate: the macro's setup and hold checks were not derated
with its arcs (J1, fixed in the grade's constraints), the leakage arithmetic above was wrong and too generous (J2,
corrected here), and the plan gave no cost for hold buffers (J3, counted in each run record). The skew stage's spread
bound (J7), the four-state check's clock (J5) and the bench targets' design file (J6) were fixed, and the delay cells
that setup repair uses as buffers (J4) stay open. The fixes of J1 and J7 went into grade-03 to grade-06, none of
which closed, so both stay open and the grade is released from grade-02's settings (grade-06, "Decision").
