# ============================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 RVT
# ============================================================================

yosys -import

set level      $::env(LEVEL)
set output_dir $::env(BUILD_DIR)
source flow/settings/$level.tcl
source flow/libraries.tcl

# ----------------------------------------------------------------------------
# Read libraries and sources
# ----------------------------------------------------------------------------
foreach lib [concat $rvt_slow_libs $macro_libs] {
    read_liberty -lib $lib
}

set sources {}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design_top]
foreach folder $rtl_folders {
    lappend sources {*}[lsort [glob -nocomplain $folder/*.sv]]
    lappend slang_args -I $folder
}
foreach {name value} $top_parameters {
    lappend slang_args -G $name=$value
}
foreach module $black_box_modules {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources

# The slang front end leaves init values on registers, which ASAP7 flops lack.
setattr -unset init
hierarchy -check -top $design_top

# Macros are kept even where one of their outputs is left unread.
foreach master $macro_masters {
    setattr -set keep 1 t:$master
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design_top -flatten -booth -extra-map +/choices/kogge-stone.v -run :fine
synth -top $design_top -flatten -booth -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Flops take the name of the register bit they drive, so that equivalence
# checks pair registers by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $rvt_slow_seq_lib {*}$dont_use_args
opt

setundef -zero

# ABC drives each output into the load of four minimum buffers.
set constraint_file $output_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $rvt_slow_libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

# ----------------------------------------------------------------------------
# Ties and black boxes
# ----------------------------------------------------------------------------
# Placement reads the partitions from their views, which take no parameters.
foreach module $black_box_modules {
    foreach parameter $black_box_parameters {
        setparam -unset $parameter t:$module
    }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $output_dir/synth_check.txt check -mapped
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $output_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -nohex -nodec $output_dir/synth.v
