# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to the slow-corner cell library
# ----------------------------------------------------------------------------

source flow/settings.tcl
yosys -import
file mkdir $build_dir $report_dir

set cell_lib [lindex $slow_libs 0]
set dont_use {}
foreach cell $synth(dont_use) {
    lappend dont_use -dont_use $cell
}

# Cells and macros as black boxes
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ============================================================================
# Read and elaborate
# ============================================================================

set sources [lsort [glob -directory $rtl_dir *.sv]]
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $threads]
if {$merge_entries ne ""} {
    lappend slang_args -G MERGE_ENTRIES=$merge_entries
}
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
chformal -remove
delete {t:$print}
hierarchy -check -top $design

# ============================================================================
# Generic synthesis
# ============================================================================

foreach pattern $synth(own_modules) {
    setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $design -flatten -run :fine
synth -top $design -run fine:
opt -purge

# Flops are named after the register they hold, so later stages can find
# them by pattern
yosys rename -wire -suffix _reg t:*DFF*

# ============================================================================
# Technology mapping
# ============================================================================

techmap -map $synth(latch_map)
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth(driver)"
puts $file "set_load [expr {$synth(load_ff) / 1000.0}]"
close $file
set abc_args [list -liberty $cell_lib {*}$dont_use -constr $constraints -D $synth(period_ps)]
switch $synth(abc) {
    delay   { lappend abc_args -script $synth(abc_script) }
    area    { }
    default { error "ABC mapping '$synth(abc)' is neither delay nor area" }
}
set own_args [list -liberty $cell_lib {*}$dont_use -constr $constraints \
    -D $synth(own_period_ps) -script $synth(abc_script)]
foreach pattern $synth(own_modules) {
    abc {*}$own_args $pattern
    setattr -mod -unset keep_hierarchy $pattern
}
abc {*}$abc_args $design
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)

# ============================================================================
# Checks and netlist
# ============================================================================

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $slow_libs {
    lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
