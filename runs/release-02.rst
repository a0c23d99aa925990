release-02: the release build and runs of release 1.1
=====================================================

A clean clone of commit ``67b42c7`` ran ``make -k signoff views`` with the default eight threads. It rebuilt the
block from synthesis to GDS, ran the project's own checks, the whole sign-off command and the hand-off views, as
the sections below record under their run names. The record of ``runs/signoff.csv`` was then brought to that run's
figures (commit ``caa3379``, which changes nothing else), the clone was updated to it, and the release run of the
sign-off command ran on the same layout.

signoff-09: the sign-off command
--------------------------------

::

    PASS  slack        33 of 33 items passed, 182 s
    PASS  drc          3 of 3 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 571 s
    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 9003.3, recorded as 8684.2 (within 174)
    SIGNOFF FAIL ldpc_decoder (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the record, which still held release 1.0's figures. Setup slack is +3.5 ps at SS, on a path
from macro 8 into the bit store's read data (an estimate, since the macro's view is typical only), and hold slack
+6.9 ps at FF. Shift mode has +0.76 ns of setup. The static drop is 0.56%, the die 43,668 um2, 67,030 placed cells
with 9,003 um2 of cell area (55.7% with the macros), 49,636 cells after synthesis, coverage 100% of lines and 99.6%
of branches, and 29 of 30 mutants and 16 of 20 control mutants caught. The clock arrives 420.6 ps after the edge at
the registers on average at SS, with 43.6 ps of skew and 29.3 ps of port register skew as sign-off measures it.

checks-04: the own checks
-------------------------

=================================================  =======================  ============  ============
Check                                              Target                   checks-04     Limit
=================================================  =======================  ============  ============
Shift through every chain                          ``check-scan-shift``     40 pass       40
Chains intact, longest chain                       ``check-gating``         40, 295       40, 400
Flops behind clock gates                           ``check-gating``         99.98%        92%
Control outputs known after reset, RTL, netlist    ``check-outputs-known``  pass, pass    none unknown
Port registers' spread about the mean arrival      ``check-clock``          23.7 ps       41.7 ps
Partial over full load, macros counted             ``check-power``          40.9%         40%
Idle over full load, standard cells                ``check-power``          4.6%          15%
Floorplan, pins, keep-outs, chains, layers         ``check-layout``         0 failed      none
SLVT share of the cells                            ``threshold-mix``        0%            35%
=================================================  =======================  ============  ============

========  ==============  ===============  =============  ============  ==================
Load      Standard cells  of it the clock  Macros, timer  Macros, pins  Whole block
========  ==============  ===============  =============  ============  ==================
Full      20.73 mW        5.03 mW          4.33 mW        2.05 mW       27.11 mW
Partial   7.76 mW         2.26 mW          2.52 mW        0.81 mW       11.08 mW (40.9%)
Idle      0.95 mW         0.69 mW          1.16 mW        0.00 mW       2.11 mW (7.8%)
========  ==============  ===============  =============  ============  ==================

Only the power check fails, on the open row ``power_partial_with_macros``. The macro columns rest on the macro's
typical-only view and are estimates. The threshold mix is 73.9% RVT and 26.1% LVT of the 67,030 placed cells.

views-04: the hand-off views
----------------------------

Every view was written and read back: the abstract (411.534 x 106.110 um, 189 pins equal to the netlist's ports, 19
straps of each supply on M9), the netlist (70,389 instances), the SPEF of both corners and the GDS (297 cells). The
Liberty views match flat timing within 5 ps at every figure but one: at SS the view gives ``ch_axis_tlast`` 574.8 ps
of late slack where flat timing gives 581.1 ps, 6.3 ps pessimistic. So ``make views`` still fails its check, on one
figure where release 1.0 had 24.

release-02: the release run
---------------------------

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars of the command hold on the layout of signoff-09. The project's own power check and view check still
fail, so release 1.1 is not signed off on the partial-load target, as ``signoff/pending`` states.

Not run
-------

* ``make power-breakdown`` ran on layout E of power-07, not on this layout, for lack of time before the release.
* ``make ci`` was not run on a clean clone of the release commit.

Later runs of the mutant check
------------------------------

The mutant figure of signoff-09, 29 of 30, is not the figure of every run of this commit. A later clean build, which has
no record of its own, gave 28 of 30, and the mutant check alone, run four times on the same RTL and bench (mutants-01),
gave 28 of 30 twice and 29 of 30 twice, with 16 of 20 in control logic each time. The draw and all other verdicts were
the same in every run. Mutant 20, which leaves lane 31 out of bit 2 of the flip unit's largest-metric code and changes
no output, is set aside and redrawn only when the check's first proof of it ends inside its limit of 26 s of CPU time.
It needs nearly all of that time, so the figure moves with the machine's load. 28 of 30 is the figure that every run
reached.
