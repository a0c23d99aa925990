views-05: channel input buffers at the pins
===========================================

The view check of release 1.1 failed on one figure: the Liberty view at SS asked 6.3 ps more setup than flat timing
at ``ch_axis_tlast``, against the check's tolerance of 5 ps (views-04 in release-02). Every channel input's first net
then crossed the macro row on M5, 52 to 110 um from the pin to a buffer in the band, and the tree of ``ch_axis_tlast``
began with a 110 um net into an HB1xp67 that the repairs had placed there.

Commit ``b903cf4`` moved the channel pins to face the gap between the backs of the fourth and fifth macros (x = 176.9
um, the gap nearest the centre) and had the clock tree stage place one BUFx4f for each channel input in the two
lowest rows of that gap, fixed and kept with its port net. The layout check accepted the buffers in the gap. The
build ran from synthesis through the views with this change on the clock structure of power-09 (layout H4) and the
ECO stage's hold margin of 8 ps then in use, with eight threads (``make -k check-layout check-power check-clock
views``).

The first nets became short, as intended (``scripts/first_nets.py`` of ``893a3cb`` on the final DEF of each layout)::

    release 1.1:  first nets: 36, shortest 51.5 um, longest 110.2 um, mean 54.9 um
    buffers:      first nets: 36, shortest 2.2 um, longest 9.3 um, mean 5.4 um
    first net ch_axis_tlast      pin (175.98, 0.04)    5.8 um to rebuffer17787 BUFx4f_ASAP7_75t_R (172.6, 2.4); next 100.6 um

The view check still failed on the same figure, by more::

    ch_axis_tlast          setup                       -45.3    -37.3    8.0        8.0
    ch_axis_tlast          setup                       -42.3    -38.7    3.5        3.5     (FF)
    VIEWS FAIL

Every other channel figure agreed within 0.4 ps, as in release 1.1. Flat timing of the path at SS
reads::

     1   18.3   80.9   35.3  365.3 ^ rebuffer17787/Y (BUFx4f_ASAP7_75t_R)
     3    6.6  154.6  140.9  506.2 ^ rebuffer30230/Y (HB1xp67_ASAP7_75t_R)
     1    1.6   66.0   61.4  567.6 v _089786_/Y (NAND2xp5_ASAP7_75t_R)

The long net now follows the buffer in the gap, and an HB1xp67 from the repairs drives three loads of
``u_ch_ingress`` with a slew of 155 ps. The path has 523 ps of slack, so no repair sizes it up. The first net's
length is therefore not the cause of the figure, and the cause was not found. This layout also closed at only +0.7 ps of setup after the
ECO stage (from macro 7 to ``u_bit_store.drain_read_data[53]``, a path that the change does not touch), and its
partial-load ratio was 40.2%.

The change gained nothing for the view check, moved the pins away from the centre that the floorplan gives, and was
reverted (``5e6e0be``). Sizing the cells along the channel inputs for a sharp edge was not tried. On the release 1.2
layout, without the change, the figure is 0.3 ps and the view check passes (release-03).

========================  ===================  ==========================
Figure                    Release 1.1 (F)      Buffers at the pins
========================  ===================  ==========================
First nets, mean/longest  54.9 / 110.2 um      5.4 / 9.3 um
``ch_axis_tlast`` SS      6.3 ps               8.0 ps
``ch_axis_tlast`` FF      within 5 ps          3.5 ps
Setup / hold, ECO stage   +10.4 / +8.1 ps      +0.7 / +8.1 ps
========================  ===================  ==========================
