# Change naming a register that the layout lacks

set eco_gates {
  {config_select nor2 {A reg:u_cfg.acc_addr[0] B reg:u_cfg.acc_address[1]}}
}
set eco_fixes {
  {u_cfg.rsp_rdata[16] D {config_next mux2 {A0 old:u_cfg.rsp_rdata[16] A1 old:u_cfg.rsp_rdata[3] S config_select}}}
}
