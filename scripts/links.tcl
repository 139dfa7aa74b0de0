# =============================================================================
# links.tcl : link sources, destinations and select fields
# =============================================================================
# Names are those of the flat netlist. Select fields are CW bit expressions in
# the constants of the CW layout package.

# -----------------------------------------------------------------------------
# Source registers
# -----------------------------------------------------------------------------
set link_sources {
  RF0   {u_execute.u_register_file.g_read[0].value[*}
  RF1   {u_execute.u_register_file.g_read[1].value[*}
  RF2   {u_execute.u_register_file.g_read[2].value[*}
  RF3   {u_execute.u_register_file.g_read[3].value[*}
  ALU0  {u_execute.u_alu_0.result[*}
  ALU1  {u_execute.u_alu_1.result[*}
  MAC0  {u_execute.u_mac_0.u_readout.result[*}
  MAC1  {u_execute.u_mac_1.u_readout.result[*}
  MAC2  {u_execute.u_mac_2.u_readout.result[*}
  MAC3  {u_execute.u_mac_3.u_readout.result[*}
  LS0   {u_execute.u_load_store.g_bank[0].value[*}
  LS1   {u_execute.u_load_store.g_bank[1].value[*}
  IMM   {u_front_end.imm[*}
  SMP   {u_sample_fifo.g_entry[*].data[* u_sample_fifo.read_pointer[* u_sample_fifo.available$*}
}

# -----------------------------------------------------------------------------
# Destinations
# -----------------------------------------------------------------------------
# Rows with the same endpoints share a register, and are told apart by the
# select of the other row.
set link_destinations {
  {"ALU0 a"          {$CW_ALU_LSB + 0}
                     {u_execute.u_alu_0.result[*/D}
                     {RF0  ALU0 ALU1 MAC0 MAC1 LS0  IMM  SMP}}
  {"ALU0 b"          {$CW_ALU_LSB + 3}
                     {u_execute.u_alu_0.result[*/D}
                     {RF1  ALU0 ALU1 MAC2 MAC3 LS1  IMM  RF2}}
  {"ALU1 a"          {$CW_ALU_LSB + $CW_ALU_STRIDE + 0}
                     {u_execute.u_alu_1.result[*/D}
                     {RF2  ALU0 ALU1 MAC2 MAC3 LS1  IMM  SMP}}
  {"ALU1 b"          {$CW_ALU_LSB + $CW_ALU_STRIDE + 3}
                     {u_execute.u_alu_1.result[*/D}
                     {RF3  ALU0 ALU1 MAC0 MAC1 LS0  IMM  RF1}}
  {"MAC0 a"          {$CW_MAC_LSB + 0}
                     {u_execute.u_mac_0.operand_a[*/D}
                     {RF0  RF1  LS0  LS1  SMP  ALU0 ALU1 IMM}}
  {"MAC0 b"          {$CW_MAC_LSB + 3}
                     {u_execute.u_mac_0.operand_b[*/D}
                     {RF0  RF1  RF2  RF3  LS0  LS1  ALU1 IMM}}
  {"MAC1 a"          {$CW_MAC_LSB + $CW_MAC_STRIDE + 0}
                     {u_execute.u_mac_1.operand_a[*/D}
                     {RF1  RF2  LS0  LS1  SMP  ALU0 ALU1 IMM}}
  {"MAC1 b"          {$CW_MAC_LSB + $CW_MAC_STRIDE + 3}
                     {u_execute.u_mac_1.operand_b[*/D}
                     {RF0  RF1  RF2  RF3  LS0  LS1  ALU1 IMM}}
  {"MAC2 a"          {$CW_MAC_LSB + 2 * $CW_MAC_STRIDE + 0}
                     {u_execute.u_mac_2.operand_a[*/D}
                     {RF2  RF3  LS0  LS1  SMP  ALU0 ALU1 IMM}}
  {"MAC2 b"          {$CW_MAC_LSB + 2 * $CW_MAC_STRIDE + 3}
                     {u_execute.u_mac_2.operand_b[*/D}
                     {RF0  RF1  RF2  RF3  LS0  LS1  ALU1 IMM}}
  {"MAC3 a"          {$CW_MAC_LSB + 3 * $CW_MAC_STRIDE + 0}
                     {u_execute.u_mac_3.operand_a[*/D}
                     {RF3  RF0  LS0  LS1  SMP  ALU0 ALU1 IMM}}
  {"MAC3 b"          {$CW_MAC_LSB + 3 * $CW_MAC_STRIDE + 3}
                     {u_execute.u_mac_3.operand_b[*/D}
                     {RF0  RF1  RF2  RF3  LS0  LS1  ALU1 IMM}}
  {"RF write 0"      {$CW_RF_WRITE0_LSB}
                     {u_execute.u_register_file.g_entry[*].value[*/D}
                     {ALU0 ALU1 MAC0 MAC1 LS0  LS1  SMP  IMM}}
  {"RF write 1"      {$CW_RF_WRITE1_LSB}
                     {u_execute.u_register_file.g_entry[*].value[*/D}
                     {ALU1 ALU0 MAC2 MAC3 LS1  LS0  SMP  IMM}}
  {"bank 0 address"  {$CW_BANK0_ADDR_SELECT_LSB}
                     {u_bank0_ram.u_macro/A_ADDR[*}
                     {ALU0 ALU1 RF0  RF1  RF2  RF3  IMM  LS0}}
  {"bank 1 address"  {$CW_BANK1_ADDR_SELECT_LSB}
                     {u_bank1_ram.u_macro/A_ADDR[*}
                     {ALU1 ALU0 RF0  RF1  RF2  RF3  IMM  LS1}}
  {"store data"      {$CW_STORE_SELECT_LSB}
                     {u_bank0_ram.u_macro/A_DIN[* u_bank1_ram.u_macro/A_DIN[*}
                     {ALU0 ALU1 MAC0 MAC1 MAC2 MAC3 SMP  RF0}}
  {"PC operand"      {$CW_PC_SELECT_LSB}
                     {u_front_end.pc[*/D}
                     {ALU0 ALU1 RF0  RF1  RF2  RF3  LS0  SMP}}
  {"result data"     {$CW_RESULT_SELECT_LSB}
                     {u_result_fifo.g_entry[*].data[*/D}
                     {MAC0 MAC1 MAC2 MAC3 ALU0 ALU1 LS0  SMP}}
}

# -----------------------------------------------------------------------------
# CW register
# -----------------------------------------------------------------------------
# Bits 63:0 are the table A half and bits 127:64 the table B half
set cw_registers {u_front_end.cw_a u_front_end.cw_b}
set cw_half_width 64

# The SMP valid flag also reaches the register file writes through the freeze.
# Hold the pop bit at 0, so that SMP paths run through the selects only.
set held_bits {
  {$CW_POP_BIT}  0
}
