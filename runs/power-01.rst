power-01: where the power of the eco-02 layout goes
===================================================

Partial load takes 43.2% of full-load power with the macros counted, against the specification's 40%. To find what
moves that ratio, the power of the routed layout at idle, partial and full load was split into units, clock network
parts and macro pins, and the energy of single sweeps was measured. The layout is that of eco-02 as ``make signoff``
rebuilt it in ``build/route`` (signoff-06), with DEF sha256 ``9a205671...`` and netlist sha256 ``d0272541...``.

The activity comes from the bench runs ``workload``, ``partial`` and ``idle`` simulated on that netlist, over the
steady-state windows of ``check-power``. The activity files left in ``build/checks/power`` were not used, because
they predate this netlist (132 of its cell pins are on nets that those files do not hold), so the runs were made
anew by the commands of ``check-power``. Power is OpenSTA's at SS with parasitics extracted from the DEF, and the totals equal
the figures of checks-02: 29.743 mW at full load (23.978 mW in standard cells), 12.842 mW partial and 2.134 mW idle.
``make power-breakdown`` (``tools/power.mk``) runs the whole study with ``scripts/power_breakdown.tcl``,
``scripts/power_breakdown.py`` and the sweep marks of ``scripts/sweep_marks.sv``. Macro figures rest on the macro's
typical-only view and are estimates.

How the power is split
----------------------

Flops keep their hierarchical names in the flat netlist and go to their unit by name. Every other logic cell takes
the unit of the endpoints in its fan-out cone: flop data pins, clock-gate enables, macro pins and output ports. The
nearest endpoints decide, by majority. So the forward rotators fall to the flip unit, whose stage registers they
feed, and the reverse rotators to the check array. Hold buffers on scan paths go with the flop that they feed.
"Core pipeline" is the decode core's own stage, word and write-back registers.

The clock network is traced from the ``clk`` port. Buffers and inverters that no gate stands above, together with
the gates that hang on them, form the always-on part, and a gate's row counts its own clock pin and the gated net
that it drives. Gates below other gates (among them the check array's rows, the core's stage gates and the gates
below the load unit's and the drain's unit gates) and the buffers below any gate form the gated branches. OpenSTA books a flop's clock-pin power under Sequential, so a second pass holds
every other flop pin still (duty 0.5) and takes the flop's remaining internal power as its clock-pin power. The unit
rows below exclude it. In the second unit table, a unit gate counts with its own unit, and gated buffers and lower
gates with the unit of most of the flops they clock.

Macro power is computed per pin from the toggle counts of the activity and the macro view's energies: 1.345 pJ per
clock edge, 0.013 pJ per toggle of any other input, and 128.9 uW of leakage. OpenSTA's macro total equals the
clock, chip enable, write enable and leakage parts to six digits, on all nine macros at all three loads. It leaves
out ``addr_in`` and ``wd_in``, whose energies the view gives on the bus and not on its bits. The script fails when
the counted parts and OpenSTA's total are more than 2% apart, and it failed so when the bus pins were counted in
(10.885 mW against 5.765 mW at full load). It also fails when the groups do not add up to the report's total within
0.1%, or when an instance of the netlist has no power figure. Each check was seen to fail on a copy of the power
files with one macro raised by 20% and one instance deleted.

Power by part
-------------

================================  =======  =====  ==========  =====  =======  =====  ============  ================
Part                              Full mW  %      Partial mW  %      Idle mW  %      Partial/full  Ratio without it
================================  =======  =====  ==========  =====  =======  =====  ============  ================
sequencer                           0.098    0.3       0.039    0.3    0.005    0.2        39.6%           43.2%
code table                          0.624    2.1       0.222    1.7    0.010    0.5        35.6%           43.3%
check array                         2.121    7.1       0.707    5.5    0.045    2.1        33.3%           43.9%
flip unit                           7.367   24.8       2.469   19.2    0.184    8.6        33.5%           46.4%
core pipeline                       0.909    3.1       0.319    2.5    0.011    0.5        35.2%           43.4%
load unit                           0.503    1.7       0.289    2.3    0.012    0.6        57.5%           42.9%
channel ingress                     0.199    0.7       0.115    0.9    0.002    0.1        57.9%           43.1%
slot control                        0.002    0.0       0.001    0.0    0.001    0.1        82.4%           43.2%
decoder config                      0.004    0.0       0.002    0.0    0.001    0.1        55.2%           43.2%
bit store                           3.036   10.2       1.520   11.8    0.070    3.3        50.1%           42.4%
drain unit                          0.041    0.1       0.021    0.2    0.003    0.1        51.9%           43.2%
egress                              0.061    0.2       0.031    0.2    0.002    0.1        51.4%           43.2%
reset sync                          0.000    0.0       0.000    0.0    0.000    0.0
scan-out gates                      0.000    0.0       0.000    0.0    0.000    0.0
tree buffers, not behind a gate     0.557    1.9       0.557    4.3    0.557   26.1       100.0%           42.1%
unit gates on the always-on tree    0.236    0.8       0.151    1.2    0.048    2.2        64.0%           43.0%
gates below gates                   0.513    1.7       0.233    1.8    0.014    0.7        45.4%           43.1%
buffers below gates                 3.220   10.8       1.154    9.0    0.004    0.2        35.8%           44.1%
flop clock pins                     4.485   15.1       1.668   13.0    0.003    0.1        37.2%           44.2%
macro clock pins                    4.547   15.3       2.151   16.7    0.000    0.0        47.3%           42.4%
macro chip and write enables        0.058    0.2       0.029    0.2    0.000    0.0        49.7%           43.2%
macro leakage                       1.160    3.9       1.160    9.0    1.160   54.4       100.0%           40.9%
total                              29.743  100.0      12.842  100.0    2.134  100.0        43.2%
macro address pins, not counted     0.115              0.055           0.000
macro write data, not counted       5.006              2.693           0.000
total with these                   34.864             15.589           2.134                44.7%
================================  =======  =====  ==========  =====  =======  =====  ============  ================

The last column gives the partial/full ratio if the part were taken out of both loads. The always-on part of the
clock is 0.605 mW at idle (0.557 mW of tree buffers and 0.048 mW of unit gates), and 0.793 mW at full load, where the
unit gates switch their gated nets as well.

================  =======  ==========  =======
Unit with clock   Full mW  Partial mW  Idle mW
================  =======  ==========  =======
sequencer           0.496       0.176    0.005
code table          0.949       0.334    0.010
check array         3.241       1.157    0.058
flip unit          11.858       4.004    0.186
core pipeline       1.774       0.592    0.013
load unit           1.094       0.634    0.015
channel ingress     0.393       0.233    0.012
slot control        0.011       0.011    0.011
decoder config      0.008       0.007    0.006
bit store           3.430       1.706    0.084
drain unit          0.087       0.047    0.008
egress              0.078       0.041    0.005
reset sync          0.003       0.003    0.003
decode core, all   18.317       6.264    0.272
================  =======  ==========  =======

Macros
------

Each access pulses the gated macro clock once, so a macro's clock power follows its accesses. At full load each
macro sees 234 to 292 clock edges per codeword, 117 to 146 accesses, and the clock pins take 4.55 mW.

The write data of a macro toggles whether or not the macro is written. ``bit_store`` feeds each slot's ``wd_in``
from the load unit's write data unless the decoder writes that slot, so every change of the load unit's write data
reaches all nine macros, and the decoder's write-back reaches the three of its slot. Per codeword each macro sees about 31,000 write-data toggles
at full load and 33,000 at partial load, alike in all three slots. By the macro view these toggles cost 5.0 mW at
full load and 2.7 mW at partial load, as much as the macro clocks, but OpenSTA's figures leave them out. After this
record the power check added them, which puts this layout at 44.7% (power-02). In the standard cells, the 817 cells that drive the ``wd_in`` nets take
1.25 mW at full load and 0.68 mW at partial load, part of the bit store's row.

==================================  =======  ==========  =======
Macro part                          Full mW  Partial mW  Idle mW
==================================  =======  ==========  =======
clock pins                            4.547       2.151    0.000
chip and write enables                0.058       0.029    0.000
leakage                               1.160       1.160    1.160
OpenSTA's macro total                 5.765       3.339    1.160
address pins, not in OpenSTA's        0.115       0.055    0.000
write-data pins, not in OpenSTA's     5.006       2.693    0.000
==================================  =======  ==========  =======

=====  ====  ===========  ===============  ===========  ===============
Macro  Slot  Full edges   Full wd toggles  Partial      Partial wd
             per cw       per cw           edges per    toggles per cw
                                           cw
=====  ====  ===========  ===============  ===========  ===============
0      0     236          31,340           192          33,099
1      0     234          31,340           192          33,099
2      0     234          31,340           192          33,099
3      1     286          30,686           190          32,825
4      1     286          30,686           190          32,825
5      1     284          30,686           192          32,825
6      2     291          30,354           384          33,465
7      2     292          30,354           382          33,465
8      2     290          30,354           384          33,465
=====  ====  ===========  ===============  ===========  ===============

Counts are per codeword of the whole block over the load's window, so at partial load slot 2, which the four-codeword
window visits twice, shows twice the edges of the others.

Sweeps and phases
-----------------

The RTL and the netlist run cycle for cycle alike, which the target checks on the status beats of both runs. An RTL
run of each bench run with ``scripts/sweep_marks.sv`` bound into the sequencer prints a mark at the lead column 0 of
every sweep, with its kind, and the flips of each sweep. Netlist activity was then taken over single sweeps: codeword
4 of ``workload`` (slot 0, 51 flips in pass 1 and one in pass 2, which converges) and codeword 3 of ``partial``
(slot 2, 18 flips in pass 1, which converges, so pass 2 is cancelled six cycles after it starts). The partial-load
windows tile the codeword's 1,728 cycles from its first hard-page beat, so phases do not overlap there. At full load
loading runs all the time, and the drain of the previous codeword falls into the initializing sweep's window. The
workloads hold no full pass over a converged codeword.

=====================  ======  ==============  ============  =========  ====================  ========  ===================
Window                 Cycles  Decode core nJ  Bit store nJ  Macros nJ  Own slot's macros nJ  Block nJ  Block above idle nJ
=====================  ======  ==============  ============  =========  ====================  ========  ===================
Full, initializing        288           4.766         0.759      1.430                 0.483     7.600                7.088
Full, pass 1              288           4.649         1.119      1.586                 0.614     7.911                7.399
Full, pass 2              288           4.296         0.798      1.440                 0.488     7.098                6.586
Partial, loading          872           0.216         1.788      2.809                 2.248     6.437                4.887
Partial, initializing     288           4.695         0.315      0.668                 0.483     5.835                5.323
Partial, pass 1           288           4.280         0.367      0.712                 0.526     5.517                5.005
Partial, drain            142           0.123         0.095      0.493                 0.402     0.889                0.636
Partial, gap              138           0.031         0.010      0.133                  none     0.246                0.000
=====================  ======  ==============  ============  =========  ====================  ========  ===================

The decode core spends about as much on a sweep whatever it does: 4.70 nJ on an initializing sweep that flips
nothing, 4.28 nJ on a pass with 18 flips, 4.65 nJ on one with 51 and 4.30 nJ on a converging pass with one flip.
Its stage registers take a new column every cycle in every kind of sweep, so most of its power follows the columns
and little of it the flips.

Energy per codeword and the ratio
---------------------------------

The constant part is the idle load: macro leakage 1.160 mW, the always-on clock 0.605 mW, other standard-cell
leakage 0.365 mW and 0.003 mW of other switching, 2.134 mW in all. Above it, one codeword at one pass costs E1 =
15.41 nJ (partial load, whole run), made of loading 4.89 nJ, the initializing sweep 5.32 nJ, pass 1 5.01 nJ, and the
cancelled pass 2 with the drain 0.64 nJ. The windows add up to 15.85 nJ, 3% above the whole run. One codeword at two
passes costs E2 = 19.87 nJ (full load, whole run). Pass 2 alone, less its share of loading, costs 4.96 nJ.

Over one partial-load interval of 1,728 cycles, with C = 2.134 mW x 1,439 ns = 3.07 nJ:

::

    partial / full = (C + E1) / (C + 2 x E2) = (3.07 + 15.41) / (3.07 + 39.74) = 43.2%

* A saving in the constant part lowers the ratio by 1.91 points per mW. Reaching 40% that way takes 1.57 mW, more
  than the always-on clock and the other leakage together (0.97 mW). Without the always-on tree buffers the ratio
  would be 42.1%, and without the macro leakage 40.9%.
* A saving in a phase that both loads have (loading, initializing, pass 1, draining) lowers the ratio by 0.32 points
  per nJ per codeword, since full load has twice the codewords. Reaching 40% that way takes 6.8 nJ per codeword,
  44% of E1.
* A part cut in the same proportion at both loads leaves the ratio as it is. A part whose own partial/full ratio is
  above 43.2% raises the block's ratio, and cutting it lowers it. That holds for the macro leakage and the always-on
  tree (100%), the unit gates (64%), the load unit and ingress (58%), the bit store (50%) and the macro clock pins
  (47%).
* A saving in pass 2 alone raises the ratio. So do savings in the flip unit, check array, flop clock pins and gated
  branches, whose own ratios are 33 to 37%. Taking the whole flip unit out would raise the ratio to 46.4%.

With the write-data and address pins of the macros counted by the macro view, full load would be 34.86 mW and
partial load 15.59 mW, 44.7%. The write data of the slots that are not written is the larger part of that, and
holding it still would lower the ratio on either basis.

Not run or not checked
----------------------

* Single sweeps were measured on one codeword of each load. Pass 1 flipped 18 to 51 bits in the runs, and the sum of
  the windows differs from the whole runs by 3% (partial) and 6% (full).
* The clock-pin pass holds the other flop pins at duty 0.5, which weights the state-dependent clock-pin energy of
  the library equally.
* OpenSTA gives the macros no switching power, so the nets that the macro outputs drive are in no figure here.
* ``make power-breakdown`` ran on a clean export of the repository with the new scripts and ``tools/power.mk``,
  and with ``CHECK_NETLIST`` and ``CHECK_DEF`` on copies of the layout files. It took 37 minutes, 32 of them in
  OpenSTA for the eleven activities, passed the check of RTL against netlist status beats and gave every table here
  to the last digit. That run lacked the ratio algebra, which the target now asks for, and its last step was run
  again with the target's command line to give the algebra above.
