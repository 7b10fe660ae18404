# Clock tree set-up: wire estimate, tree options

# The platform estimates clock wires at 51 ohm/um, while M5, where most of
# the tree runs, has 19, so its buffers would be placed far too close.
set_wire_rc -clock -layer M5

# The tree is built from each clock's port, so that branches behind clock
# gates are balanced against the rest. A tree built on a list of nets leaves
# every gated branch unbalanced: 300 ps of skew on the first try here. The
# long wire from the south-west pin is buffered while the tree is built, and
# becomes the trunk after it (cts_post.tcl). The register files' clock pins
# stay on the clock net, so the tree balances them with the registers. Hung
# on the built tree by hand instead, they put long wires on inner tree nets,
# and the window's registers behind those nets came about 35 ps later at SS.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

set cts_args [list -sink_clustering_enable -repair_clock_nets]
if {[env_var_exists_and_non_empty CTS_BUF_LIST]} {
  lappend cts_args -buf_list $::env(CTS_BUF_LIST)
}
if {[env_var_exists_and_non_empty CTS_TREE_ARGS]} {
  lappend cts_args {*}$::env(CTS_TREE_ARGS)
}
set ::env(CTS_ARGS) $cts_args
