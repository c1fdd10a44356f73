# Fault input for the corner-order check of the timing views (deliberate test bug): the partition's fast view
# written by the flow's own timing view script, but in one session with the slow and the fast corner loaded
# (FAST_CORNER_LIBS set), which the flow never does. With two corners loaded the router writes a timing model only
# for a named corner, so the fast one is named here. The check of the views must fail on the result if the fast
# view takes any slow figure.
rename write_timing_model write_timing_model_of_one_corner
proc write_timing_model {args} {
  write_timing_model_of_one_corner -scene FF {*}$args
}
source flow/common/timing_view.tcl
