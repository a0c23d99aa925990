power-10: power breakdown of release 1.1
========================================

``make power-breakdown`` had not run on the release 1.1 layout (release-02). It ran here on a build of ``83b3e14``,
whose layout is that of the release build (layout F of power-07), with the bench's full, partial and idle runs and
their sweep windows. Excerpts, in mW::

    Part                              full mW  partial mW  idle mW
    tree buffers, not behind a gate     0.624       0.624    0.624
    unit gates on the always-on tree    0.250       0.156    0.051
    load unit                           0.384       0.221    0.009
    channel ingress                     0.212       0.122    0.002
    drain unit                          0.046       0.023    0.002
    macro clock pin                     3.136       1.343    0.000
    macro enable and write enable       0.036       0.016    0.000
    macro leakage                       1.160       1.160    1.160
    macro address, not in total         0.076       0.032    0.000
    macro write data, not in total      1.969       0.775    0.000
    total with these                   27.109      11.082    2.105

    Constant part                             mW  nJ per 1728 cycles
    macro leakage                          1.160               1.670
    always-on clock (tree and unit gates)  0.675               0.972
    other standard-cell leakage            0.266               0.384

    ratio = (C + E1) / (C + 2 x E2) = 41.0%
    a constant saving of 1 mW changes it by -2.35 points; 0.41 mW reach 40%

The constant part is 2.105 mW, and the clock above the unit gates is its largest part that a design change can
reach. Power-09 takes it from 0.675 mW to 0.271 mW.

Macro pins
----------

The macros' pins take 2.17 mW at partial load: 1.34 mW on the clock pins, 0.78 mW on the write data, 0.03 mW on
the address and 0.02 mW on the enables. The clock pins of a macro that is not accessed are already still, since each
macro's gate opens only on its own requests (0.000 mW at idle). A slot's three macros share the slot's write data,
which the bit store holds at zero unless the slot is loading or decoding, so the data pins of the two macros of that
slot that are not written in a cycle still toggle. Holding them per macro would take about two thirds of the write
data power at both loads, 1.31 mW at full and 0.52 mW at partial load. The write data's own ratio is 39.4%, below the
block's, so removing that share leaves the ratio at 40.9% (the breakdown's column of the ratio without a part gives
41.0% without all of it), and it would add about 2,300 gates (256 bits for each of nine macros), whose leakage counts at idle. The change was not made. The
address pins take 0.03 mW, too little to matter.

Load and drain datapaths
------------------------

The load unit, the ingress and the drain take 0.37 mW at partial load and 0.64 mW at full load. Their own ratios are
57.4%, 57.5% and 50.5%, above the block's, because they spend per beat, and a codeword brings the same beats at
either load. Without all three the ratio would be 40.5%. Between codewords they spend nothing: the gap window after
a drain shows no energy above the idle load (0.000 nJ), so their gates already stop between beats and codewords. The
energy per beat could only fall with less logic per beat, and no change was made.

Not run
-------

* The macro write-data figure rests on the macro's Liberty energies, from a typical-only view, and is an estimate.
* No change of the macro pins or of the load and drain datapaths was built or measured.
