# Change on known registers, for the reach test

# Signals
# reg:NAME is the output of register NAME, old:NAME the net that drives its
# D pin in the start layout, and any other word a gate of this list.
# Each gate is {name kind {pin signal ...}}, and each fix is {register pin
# gate}. These are the gates of metal revision 1, whose registers every
# layout since has, so the test reaches the spare search.

# Refuse writes to read-only registers
# cfg_bresp[1] takes rst_cfg in place of its old next state when the slave
# is in WAIT, the core is idle, and the request is a write to a register
# word other than CTRL (req_word[8] low, req_word[2:0] not 2).
set eco_gates {
  {bresp_keep      nand2 {A bresp_select B bresp_not_ctrl}}
  {bresp_select    nor2  {A bresp_wait_write B bresp_idle_low}}
  {bresp_not_ctrl  nand2 {A bresp_word_low B reg:u_cfg.req_word[1]}}
  {bresp_wait_write nand2 {A reg:u_cfg.state[1] B reg:u_cfg.req_write}}
  {bresp_idle_low  nand2 {A bresp_core_idle B bresp_low}}
  {bresp_word_low  nor2  {A reg:u_cfg.req_word[2] B reg:u_cfg.req_word[0]}}
  {bresp_low       nor2  {A reg:u_cfg.state[0] B reg:u_cfg.req_word[8]}}
  {bresp_core_idle nor2  {A bresp_toggles B reg:u_cfg.core_busy}}
  {bresp_toggles   xor2  {A reg:u_cfg.ack_toggle B reg:u_cfg.req_toggle}}
}

# Read the metal revision in CONFIG[19:16]
# rsp_rdata[16] takes rst_core when the core answers a register read of
# CONFIG (core_busy, op_table and acc_we low, acc_addr[2:0] = 1).
lappend eco_gates \
  {config_select   nor2  {A config_access_n B config_word_n}} \
  {config_word_n   nand2 {A config_control B config_high}} \
  {config_access_n nand2 {A reg:u_cfg.core_busy B reg:u_cfg.acc_addr[0]}} \
  {config_control  nor2  {A reg:u_cfg.op_table B reg:u_cfg.acc_we}} \
  {config_high     nor2  {A reg:u_cfg.acc_addr[2] B reg:u_cfg.acc_addr[1]}}

# Selects in front of the two D pins
# Under each select the new next state is the synchronous reset, which is
# taken from a neighbour's next state that equals it there: state[0] goes
# to RESPOND, and rsp_rdata[3] takes CONFIG's bit 3, which is 1. The core
# reset spans the die on Metal4 and Metal5, which a new pin would reroute.
set eco_fixes {
  {u_cfg.cfg_bresp[1] D {bresp_next mux2 {A0 old:u_cfg.state[0] A1 old:u_cfg.cfg_bresp[1] S bresp_keep}}}
  {u_cfg.rsp_rdata[16] D {config_next mux2 {A0 old:u_cfg.rsp_rdata[16] A1 old:u_cfg.rsp_rdata[3] S config_select}}}
}
