[tasks]
prove
data
resets

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_liberty -ignore_miss_func asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog -formal -sv ahb_regs_clocks_props.sv
prove: read_slang sync_cell.sv ahb_regs.sv ahb_regs_props.sv --top ahb_regs_props
data: read_slang sync_cell.sv ahb_regs.sv ahb_regs_props.sv --top ahb_regs_props -G DATA_CHECKS=1
resets: read_slang sync_cell.sv ahb_regs.sv ahb_regs_props.sv --top ahb_regs_props -G RESETS_ANYWHERE=1
prep -top ahb_regs_props
techmap t:$shiftx
setundef -zero

[files]
../rtl/common/sync_cell.sv
../rtl/top/ahb_regs.sv
ahb_regs_props.sv
ahb_regs_clocks_props.sv
$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
