lassign $argv out top
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef {*}$macro_lefs

# pads, bus holders and cells that the layout bars
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# The kit bars its clock gate with a test enable from synthesis. It is the
# cell of the unit gates, and the one that register enables become.
unset_dont_use sg13g2_slgcp_1
set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and polarity so that the register-by-register
# checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources

# aim at the 155 MHz period, as the layout repair does
set clk_core_period $::env(CLK_CORE_PERIOD)
set synthesis 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Every clock_gate wrapper holds its cell as u_cell. An always-enabled one
# would otherwise be dissolved into its clock.
set gates [get_cells -quiet *.u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Register enables become clock gates, each in front of at most one buf_4
# cluster, without a power weight, which would put whole buses behind one
# gate. A single bit never pays for its gate. Synchronizers, the reset
# synchronizers, the APB side and the enables that the workload keeps open
# stay as multiplexers. So do the registers behind the three unit gates: a
# second gate in series made theirs the latest branches, and every other
# branch was padded to them.
set ungated {u_regfile.u_apb_bridge.* u_reset_sync_core.* u_reset_sync_apb.* *.u_sync_*
    u_predict.* u_chroma.* u_spatial.*}
set list [open $::env(UNGATED_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend ungated $line
    }
}
close $list
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 2 -max_bits $::env(CLOCK_GATE_BITS) -except $ungated

synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.raw.v
