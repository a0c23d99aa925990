Layout runs
===========

Each row is one run of the layout flow. Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates and 25 ps setup uncertainty. Before the clock tree, clocks are ideal and hold is not
repaired, so the hold column there only shows what the tree stage starts from. Overflow is that of a trial global
route, in tracks, with the share of the die that asks for more than detailed routing fills with ease. Area is that
of the standard cells, taps included. A record in this folder describes each run that decided something.

All runs so far are on the first synthesized netlist (41,945 cells, 10,594 flops, sha256 d06b0c04...). Runs
place-01 and place-02 and the seed draws used a copy made a few minutes earlier, which differs only in the names of
the clock-gate cells.

==============  =========  ========  ==========  =========  ===================  ==========  ==========
Run             Reached    WNS (ps)  TNS (ps)    Hold (ps)  Overflow             DRC         Area (um2)
==============  =========  ========  ==========  =========  ===================  ==========  ==========
place-01        placement  -57.0     -2,257      -9.5       0 (24%)              not routed  7,981
place-01 s2     placement  -130.2    -7,680      -10.1      not kept             not routed  not kept
place-01 s3     placement  -107.7    -3,534      9.8        not kept             not routed  not kept
place-02 core   placement  -91.7     -10,856     19.5       449,600 (52%)        not routed  8,166
place-02 flip   placement  -24.1     -94         -8.8       38,776 (41%)         not routed  7,980
place-02 flip2  placement  -62.8     -882        4.3        55,584 (41%)         not routed  8,014
place-02 dense  placement  -163.1    -8,856      20.7       0 (24%)              not routed  7,963
place-03        placement  49.1      0           -9.5       0 (23%)              not routed  7,926
place-03 s2     placement  44.0      0           -10.1      0 (21%)              not routed  7,962
place-03 s3     placement  37.2      0           9.8        0 (22%)              not routed  7,983
place-04        placement  34.5      0           -9.7       0 (22%)              not routed  7,944
==============  =========  ========  ==========  =========  ===================  ==========  ==========

Runs marked s2 and s3 draw the placement anew with seeds 2 and 3 in place of the flow's seed 1, to show the spread.

Records
-------

* ``place-01.rst``: the first placement misses the clock by 57 to 130 ps on control fanout and on wires across the
  decode core.
* ``place-02.rst``: regions for the decode core or the flip unit, and a higher density, were tried and dropped.
* ``place-03.rst``: setup repair after the design repair brings every draw to positive slack; the flow keeps it.
* ``place-04.rst``: the scan-out buffers get their supply, and wider M5 straps bring the estimated drop under 3%.
