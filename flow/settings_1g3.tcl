# Layout settings of the 1.3 GHz grade, read after flow/settings.tcl
# The grade takes the 1.2 GHz part's settings. Its later runs tried LVT gates at the clock tree stage
# (CLOCK_GATES_LVT, grade-04), SLVT in the repairs (DONT_USE_CELLS, grade-05, and ROUTE_DONT_USE_CELLS, grade-06)
# and a tighter spread bound in the skew stage (SKEW_SPREAD_BOUND), on constraints that derated the macro's checks.
# None of them closed hold, so the grade keeps the settings of its first layout, grade-02.
