set files [lassign $argv top out sdc]
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set threads 3
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}

# level
switch $top {
    pimc_branch {
        set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
        set blocks {}
    }
    pimc {
        set memories {RM_IHPSG13_1P_64x64_c2_bm_bist}
        set blocks {pimc_branch}
    }
    default {
        error "no level $top"
    }
}

# libraries, memories last, since the first sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}
# without the technology LEF the wire load model more than doubles the netlist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# scan flops, latches, delay cells and three-state drivers are left to the layout
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# settings
set_thread_count $threads
set_design_rules -same_polarity
set_reset_inputs rst_n
# registers keep their names and are never merged, so that the RTL comparison can pair them
set_register_policy keep
set_keep_registers
# units stay modules for the cell counts, and the wrappers keep their borders for the constraints' pin names
set_keep_hierarchy -all -across
set_keep_hierarchy clock_gate* synchronizer* reset_sync*

# design
set options [list -top $top -ignore_assertions]
foreach block $blocks {
    lappend options -blackbox $block
}
read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# an instantiated clock gate stays as placed, also where synthesis finds its enable constant
foreach cell [get_cells -hierarchical -quiet u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        set_dont_touch $cell
    }
}

# the inner stages guide the equivalence checker
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_check_types > $out/checks.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
