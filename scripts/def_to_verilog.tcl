# openroad -exit scripts/def_to_verilog.tcl, with DEF and NETLIST in the environment
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
