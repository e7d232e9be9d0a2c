lassign $argv level netlist
set sources [lrange $argv 2 end]
set platform_dir /opt/orfs/flow/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set_thread_count [expr {min($threads, 4)}]

# cell libraries at the slow corner, LVT first
foreach flavour {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# memory views
if {$level eq "girona_ed"} {
  read_liberty $library_dir/fakeregfile_64x64.lib
  read_liberty $library_dir/fakeram_256x64.lib
}

# barred cells
# Scan flops and clock gates come only from the layout and the RTL's own instances, and DFFHQx4 has no
# scan twin to be swapped for.
set_dont_use {*x1p* *xp* SDF* ICG* DFFHQx4*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
if {$level eq "girona_ed"} {
  set reset_ports [list core_rst_n hresetn {*}[lmap lane {0 1 2 3 4 5 6 7} {string cat fwd_rst_n_ $lane}]]
  read_rtl -top $level -blackbox ed_lane -ignore_assertions {*}$sources
} else {
  set reset_ports {core_rst_n fwd_rst_n}
  read_rtl -top $level -ignore_assertions {*}$sources
}
set_reset_inputs $reset_ports

# constraints
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
# The bound on the reset pins reaches every register through the test-mode bypass of the reset synchronizers,
# which this timer does not cut by case analysis, and it then keeps each reset cone in its written shape. That
# turned a 41-bit counter into a ripple chain that missed the clock by about 1 ns. The pins' own paths are a few
# gates, so they are left untimed here.
set_false_path -from [get_ports $reset_ports]

# wrapper cells
# The clock gates and the clock mux cells of the wrappers stay as instantiated, a gate whose enable is always on too.
set_dont_touch [get_cells {*u_icg *u_select *u_test_mode_inv}]

# build
# The inner stages guide the equivalence check and leave the netlist as it is. Old stages are removed first, so
# that a stage file this run does not write cannot stay behind as a hint.
set stages [file rootname $netlist]_stages
file delete -force $stages
synthesize -stages $stages
report_results
report_cell_usage -flat
write_netlist $netlist
