[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang rescale_ctrl.sv rescale_ctrl_props.sv --top rescale_ctrl_props
prep -top rescale_ctrl_props

[files]
../rtl/top/rescale_ctrl.sv
rescale_ctrl_props.sv
