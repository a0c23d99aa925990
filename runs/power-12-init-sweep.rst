power-12: energy of the initializing sweep on release 1.2
=========================================================

The initializing sweep runs once for every codeword at both loads, so energy saved there lowers the partial-load
ratio by about 0.77 points per mW of its average at partial load, which is 0.53 points per nJ for each codeword
of 1,728 cycles. Power-04 measured 4.3 nJ above idle for that sweep on release 1.0. On release 1.2 it takes
3.93 nJ at partial load and 5.14 nJ in the full-load window, which also holds a drain and a third of a load. The
figures come from ``make power-breakdown`` on a copy of the release 1.2 build made on this machine, whose
breakdown gives the figures of release-03.

``scripts/power_breakdown.py`` now splits every window by unit above the idle load, counts each slot's macro
reads and writes from the time that the chip and write enables spend at 1, prices them by the macro's Liberty view,
and lists the decode core's and bit store's registers by group (a group is an RTL register with its fan-in logic,
its flops' clock pins and the gated clock cells that mostly clock it). A window fails when a macro's clock pulses
and its enabled cycles differ by more than one. That check was seen to fail on a copy of the partial-load sweep's
activity with four clock toggles added to macro 7, which the older 2% check of the macro total lets pass::

    partial_init: macro u_bit_store.g_macro[7].u_sram.u_macro has 50 clock pulses, 48.00 cycles of chip enable and 0.00 of write enable

Where the sweep's energy goes
-----------------------------

By the macro's view a read costs 2.716 pJ at the clock and enable pins and a write 2.742 pJ, plus 0.013 pJ for
each address or write-data toggle. At partial load the sweep makes 144 reads of its own slot and no write, and
no write-data pin of any macro toggles. In the full-load window the decoding slot sees 144 reads and 480 write-data
toggles (0.006 nJ), the loading slot 36 writes with 13,659 toggles (0.178 nJ) and the draining slot 128 reads.

Most of the rest is the check-update loop. Every column of the sweep folds 32 bits into four block rows, so R1,
R2 and R3 load their 640 bits of check state and four rows of 160 flops are written in every cycle. In the release
1.2 layout the check array's rows take 0.92 nJ of the sweep, R1 with the read and rotators ahead of it 0.80 nJ,
R3's check state 0.45 nJ, R2's 0.39 nJ and the bit store's read data register of the core 0.17 nJ.

Work whose result the sweep does not use, with its share of the release 1.2 sweep at partial load and the
estimate made before building:

=================================================  ==========  ===========  ===================================
Candidate                                          nJ per cw   Points       Outcome
=================================================  ==========  ===========  ===================================
R3's bit state and flips (160 flops)               0.085       0.045        built, tries 1 and 2
Threshold and running largest metric (49 flops)    0.028       0.015        built, tries 1 and 2
R2's channel decisions (32 of 128 bit flops)       0.025       0.013        built, tries 1 and 2
Channel fields of the core's read data (64 flops)  0.03        0.016        built, try 2
Write-back of unchanged words                      0           0            none, the sweep writes nothing
Reads whose data is dropped                        0           0            none, every read feeds two columns
Write data of macros not written                   0 to 0.006  0            none at partial load
First-touch row reads (32 of 1,152)                about 0.02  about 0.01   not built
Stage C's replace path, masked in the sweep        not split   not split    not built
=================================================  ==========  ===========  ===================================

An initializing sweep writes back no bit and flips none, yet R3's bit state and flips, the threshold registers and
R2's channel decisions loaded with every one of its columns, and the bit store loaded the channel fields of every
word it read. Try 1 (``cf0dc17``) put R3's bit state, flips, threshold and running registers behind a new gate
whose enable is a flag registered in the sequencer beside the stage-C record, set for pass columns and for a
sweep's last column, which loads the first threshold. R2's channel decisions moved to R2's metric gate. Try 2
(``4cdaa7c``) added a ``read_channel`` flag that the sequencer registers with each read, 0 for the words of an
initializing sweep, and a gate in the bit store for the two channel fields of the core's read data. R3's check
state and row-write flag kept stage C's gate, so the loop gained no logic. The stage C replace path could only be
held with a pass-only copy of R2's check state, and the like copy of R1 (``r1_metric_state``) costs 0.39 nJ in
every pass of this layout, more at full load than the sweep would save.

Results
-------

Each try was built from synthesis through the ECO stage with eight threads (``make -k check-power
power-breakdown``), and sign-off's timing ran with ``signoff run signoff/ldpc_decoder.toml --only
slack,electrical``. Power counts the macros' bus pins. The release figures are those of the copied build and of
signoff-10.

==================================  ===========  ==========  ==========
Figure                              Release 1.2  Try 1       Try 2
==================================  ===========  ==========  ==========
Full load                           25.91 mW     25.62 mW    25.57 mW
Partial load                        10.38 mW     10.29 mW    10.20 mW
Idle                                1.60 mW      1.63 mW     1.57 mW
Partial over full, macros           40.07%       40.14%      39.88%
Idle over full, standard cells      2.3%         2.4%        2.1%
Always-on clock at idle             0.254 mW     0.274 mW    0.223 mW
Setup after the ECO stage           +14.8 ps     +11.1 ps    +13.6 ps
Hold after the ECO stage            +12.1 ps     +12.1 ps    +12.1 ps
Sign-off setup, SS                  +9.7 ps      +8.6 ps     +4.0 ps
Sign-off hold, FF                   +9.8 ps      +8.2 ps     +9.7 ps
Flops                               11,767       11,768      11,770
Clock gates, copies included        443          384         191
==================================  ===========  ==========  ==========

The initializing sweep above idle by unit, in nJ. At partial load the macros' write-data pins stay still in all
three layouts and the address pins take 0.010 nJ.

=======================  ===========  ======  ======  ===========  ======  ======
Part                     Partial      Try 1   Try 2   Full         Try 1   Try 2
                         release 1.2                  release 1.2
=======================  ===========  ======  ======  ===========  ======  ======
Sequencer                0.098        0.097   0.104   0.098        0.097   0.104
Code table               0.184        0.175   0.192   0.185        0.175   0.192
Check array              0.923        0.895   0.828   0.932        0.904   0.837
Flip unit                1.898        1.741   1.822   1.936        1.779   1.861
Core pipeline            0.211        0.211   0.203   0.216        0.214   0.208
Bit store                0.215        0.248   0.190   0.541        0.449   0.492
Load, drain and ports    0.007        0.013   0.006   0.390        0.414   0.392
Macro clock pins         0.386        0.386   0.386   0.827        0.827   0.827
Macro enables            0.004        0.004   0.004   0.009        0.009   0.009
Whole block              3.927        3.768   3.734   5.135        4.869   4.924
=======================  ===========  ======  ======  ===========  ======  ======

The parts aimed at, by register group, in nJ above idle at partial load:

========================================  ===========  ======  ======  ===========  ======  ======
Registers                                 Init sweep   Try 1   Try 2   Pass 1       Try 1   Try 2
                                          release 1.2                  release 1.2
========================================  ===========  ======  ======  ===========  ======  ======
R3 bit state, flips, threshold, running   0.113        0.017   0.022   0.146        0.162   0.168
R2 bit state                              0.100        0.072   0.076   0.091        0.086   0.099
Core's read data in the bit store         0.165        0.200   0.142   0.167        0.203   0.171
Sum                                       0.378        0.289   0.240   0.404        0.451   0.438
Loop registers and check array rows       2.560        2.488   2.507   2.229        2.158   2.153
========================================  ===========  ======  ======  ===========  ======  ======

Try 2 takes 0.138 nJ from the registers it aims at in each initializing sweep, and its new gated branches cost
about 0.03 nJ in each pass, so a codeword at partial load saves about 0.10 nJ, 0.05 points by the estimate above.
The whole-block ratio moved by more than that, and in both directions, with the always-on clock, which follows the
number of gate copies that the tree builder makes (443, 384 and 191) and not the RTL change.

Neither try was kept. Full load fell and the sweep's energy fell, but sign-off's timing missed +9.7 ps of setup
and +9.8 ps of hold in both::

    try 1  setup/func/SS 0.008562 ns, u_decode_core.u_code_table.shift[2]$_DFF_P_/QN to u_decode_core.u_flip_unit.r1_state[5]$_DFF_P_/D
           hold/func/FF 0.008248 ns, u_decode_core.u_check_array.g_row[18].state[117]$_DFF_P_/QN to u_decode_core.u_flip_unit.r1_state[462]$_DFF_P_/SI
    try 2  setup/func/SS 0.004034 ns, u_decode_core.u_flip_unit.r1_metric_state[58]$_DFF_P_/QN to u_decode_core.u_flip_unit.r2_metric[11][4]$_DFF_P_/D
           hold/func/FF 0.009677 ns, u_decode_core.u_flip_unit.update_bits[29]$_DFF_P_/QN to u_decode_core.odd_bits[92]$_DFFE_PP_/SI

The setup paths are loop stages A and B, whose capture clocks arrive 76 ps (try 1, ``a_clk`` against
``issue_clk``) and 92 ps (try 2, ``metric_b_clk`` against ``metric_a_clk``) before their launch clocks. Neither
path runs through the new logic, but try 2's capture branch also clocks R2's channel decisions, so a share of the
change in that skew may come from the change. The RTL returns to release 1.2 in ``46a705b``, and the two commits
stay in the history for a build with another clock structure.

Checks
------

* ``signoff run ... --only lock,design,bench,coverage,mutants``, the checks of ``make bench``, on each try: every
  bench run passes at 864 cycles a codeword, coverage 100% of lines and 99.6% of branches, mutants 29 of 30 and 16
  of 20, as in release 1.2. The flag ``pass_c`` without its last-column term was seen to fail the workload,
  partial and thresholds runs.
* ``make equiv`` on try 2: the placed netlist is equivalent to the RTL. ``make check-gating``: 99.98% of flops
  behind gates, 40 chains of at most 295 flops. ``make check-outputs-known``: RTL and netlist pass.
* ``make check-power`` fails on try 1 (40.1%) and passes on try 2 (39.9%). Idle passes on both.
* The decode core's write-backs, slot, word and all 256 bits, were logged in the simulator for every bench run on
  release 1.2 and on try 2, and the logs are equal. A version that wrote the current hard decisions into the
  channel field, and one that left the channel fields out of the speculative sweep's reads for the resumed pass,
  differed from release 1.2 in 7 and 4 writes of the workload and passlimit4 runs while the bench passed.

Not run or not checked
----------------------

* The bench cannot see the channel decisions. The drain sends only current hard decisions, so a fault in that
  field passes every run, as the two faulty versions above did. The write-back comparison that caught them is not
  part of the bench.
* The try 1 layout had no equivalence, gating or known-output run, and the sign-off command's other checks
  (routing, design rules, IR drop, gate simulation) ran on neither try.
* Register groups give logic cells by the majority of their fan-out cone, so the group figures are shares, not
  measurements of single cells. The estimates of candidates came from the release 1.2 groups before building.
* The first-touch row reads and the stage C replace path were not built. The replace path's cost was not split
  out of R3's check state.
* Macro figures rest on the macro's typical-only Liberty view and are estimates.

With the ECO stage's margins of release 1.3
-------------------------------------------

Try 2 (the RTL of ``4cdaa7c``, checked out over ``6bbb092``) was built again from synthesis with the ECO stage of
release 1.3: the
clock gate return and margins of 20 ps of setup and 14 ps of hold (power-11). On the tree of release 1.2 the ECO
stage closed at +17.8 ps and +14.1 ps, and sign-off read +7.7 ps of setup at SS, again on loop stage B
(``r1_metric_state[57]`` to ``r2_metric[11][4]``), with +10.3 ps of hold. The layout took 25.544 mW at full load and
10.182 mW at partial load (39.86%), with 0.405 mW of standard cells at idle, and its port registers lay within 21.1
ps of the mean. With the spine of power-13 (its run C) it read +11.7 ps and +10.5 ps and 39.72%, but failed the
clock check at 49.8 ps. Try 2 therefore stays out of release 1.3, and its saving of 0.14 nJ in each sweep is not
taken. The layouts with try 2 have 191 clock gates, copies included, as in try 2 above, against 443 on the
release RTL.
