# Layout settings of ldpc_decoder, by stage

# design and run
set DESIGN_NAME ldpc_decoder
set SYNTH_NETLIST_FILES [expr {[info exists ::env(SYNTH_NETLIST_FILES)] ? $::env(SYNTH_NETLIST_FILES) : "build/synth/ldpc_decoder.v"}]
set SDC_FILE [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set RESULTS_DIR [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build"}]
set NUM_CORES [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# platform
set FLOW_HOME [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set PLATFORM_DIR $FLOW_HOME/platforms/asap7
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEFS {}
set SLOW_LIB_FILES {}
foreach vt {R L SL} {
  lappend SC_LEFS $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend SLOW_LIB_FILES $LIB_DIR/asap7sc7p5t_[subst $group]
  }
}
set MACRO_NAME fakeram7_64x256
set MACRO_LEFS [list $PLATFORM_DIR/lef/$MACRO_NAME.lef]
lappend SLOW_LIB_FILES $LIB_DIR/$MACRO_NAME.lib
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set PLACE_SITE asap7sc7p5t

# SLVT only where LVT fails, so repairs may not add it
set DONT_USE_CELLS {*_ASAP7_75t_SL}

# floorplan
# The outline is the one that 52% starting utilization gave the frozen netlist at 4:1, kept as fixed figures.
set CORE_UTILIZATION 52.0
set CORE_ASPECT_RATIO 0.25
set CORE_SITES 7541
set CORE_ROWS 377
# 2.16 um is a whole number of rows, sites and M4 tracks, so the macros that are flush with the core sit on track
set CORE_MARGIN 2.16
set MACRO_CHANNEL 10.0
set MACRO_ROWS_HALO_Y 2.16
set MACRO_ROWS_HALO_X 1.08

# pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set PINS_WEST_CONTROL {clk rst_n test_mode scan_en}
set PINS_WEST_SCAN {scan_in scan_out}
set PINS_SOUTH {ch_axis_*}
set PINS_NORTH {bm_axis_*}
set PINS_SOUTH_SPAN 40.0
set PINS_NORTH_SPAN 60.0

# taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# clock tree cells
set CLOCK_TREE_BUFFERS {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set CLOCK_GATES_LVT {}

# leakage recovery in the ECO stage: the slack it keeps, the slack that a cell off the endpoints' worst paths needs,
# in ps, and the delay that an RVT twin adds, as a share of the LVT cell's
# The kit's RVT cells take 24 to 31% longer than their LVT twins at SS, and their slower edges cost the next stage
# too. On the release 1.1 layout, the endpoints' worst paths lost a median of 0.40 of the swapped cells' LVT delay.
set VT_RECOVERY_FLOOR 20
set VT_RECOVERY_BOUND 100
set VT_RECOVERY_COST 0.4

# power grid
set GRID_PIN_LAYER M9

# scan
set SCAN_CELL SDFHx1_ASAP7_75t_R
set SCAN_FLOP_PATTERN {DFFHQNx*_ASAP7_75t_*}
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_CHAINS 40
set SCAN_CHAIN_LENGTH_MAX 400
set SCAN_OUT_GATE AND2x2_ASAP7_75t_R
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set SCAN_ENABLE_BUFFER BUFx4_ASAP7_75t_R
set TIE_CELL_PATTERN TIE*
set RESET_PORT rst_n

# placement
set PLACE_DENSITY 0.60
set PLACE_UTILIZATION_MAX 58.0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# spare cells
# One group every 20 um across the band, in three rows of groups at a sixth, a half and five sixths of its
# height, so that no logic cell lies more than about 19 um from a whole group. The kit has no 2:1 mux cell, so the
# group's mux is an AO22 with a spare inverter on its select, and the delay cell serves a hold repair in metal.
set SPARE_PREFIX spare
set SPARE_PITCH 20.0
set SPARE_ROW_FRACTIONS {0.1667 0.5 0.8333}
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_R
set SPARE_GROUP {
  inv    INVx1_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    1
  delay  HB1xp67_ASAP7_75t_R  1
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   1
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  xnor2  XNOR2x1_ASAP7_75t_R  1
  mux2   AO22x1_ASAP7_75t_R   1
  flop   SDFHx1_ASAP7_75t_R   2
  tiehi  TIEHIx1_ASAP7_75t_R  1
}

# check-update loop, each stage named by the registers that end it
set LOOP_STAGES {
  A {u_decode_core.u_flip_unit.r1_*}
  B {u_decode_core.u_flip_unit.r2_*}
  C {u_decode_core.u_flip_unit.update_* u_decode_core.u_flip_unit.flips* u_decode_core.u_flip_unit.row_write*
     u_decode_core.u_flip_unit.running* u_decode_core.u_flip_unit.threshold*}
  D {u_decode_core.u_check_array.*}
}

# speed grade
# A grade's own settings, in the file that FLOW_GRADE_TCL names, change the figures above for that grade's build
# alone; the 1.2 GHz part names none.
if {[info exists ::env(FLOW_GRADE_TCL)] && $::env(FLOW_GRADE_TCL) ne ""} {
  source $::env(FLOW_GRADE_TCL)
}
