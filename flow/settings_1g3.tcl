# Layout settings of the 1.3 GHz grade, read after flow/settings.tcl

# skew stage
# The clock check allows the port registers 5% of 769 ps, 38.5 ps, so the skew stage keeps the same 5.7 ps inside it.
set SKEW_SPREAD_BOUND 32.7

# clock tree
# Three gates' enables missed at 769 ps before the repairs, each against a gate clocked 200 to 300 ps before the
# registers that drive its enable: the decode core's gate copies by 36.2 ps on grade-03's global routes, the bit
# store's decode data gate by 40.7 ps on release 1.6's layout and the ingress gate by 15.5 ps after grade-02's tree.
# They start as LVT, whose enable setup at SS is about 30 ps shorter.
set CLOCK_GATES_LVT {u_decode_core.u_core_gate.icg u_ch_ingress.u_main_gate.icg u_bit_store.u_decode_data_gate.icg}

# repairs
# With RVT and LVT alone, the repairs on the global routes left loop stage B 22.1 ps and a gate copy's enable 20.1 ps
# short in grade-04, more than the 2% of the period that detailed routing starts from. Letting every stage take SLVT
# made 6,297 cells SLVT by the clock tree stage (grade-05), far more leakage than the partial-load margin allows, so
# only the routing stage's repairs may take SLVT, on the paths that they repair.
set ROUTE_DONT_USE_CELLS {}
