# Release 1.2's repair-budget interrupt, as the logic that release 1.1's routed
# top lacks. Every tap is traced from a register of the released netlist: a
# register's pin, then "<PIN" for the pin of the cell that drives the net
# reached so far. Polarities follow the released cells, whose scan flops give
# QN only, so each register tap is the complement of the register.

set patch_taps {
  done_n          {u_solver.done_event QN}
  clear_n         {u_solver.clearing QN}
  failed_n        {u_solver.slice_failed QN}
  column_n        {u_solver.column_mode QN}
  row_n0          {u_solver.row_over[0] QN}
  row_n1          {u_solver.row_over[1] QN}
  row_n2          {u_solver.row_over[2] QN}
  row_n3          {u_solver.row_over[3] QN}
  column_n0       {u_solver.column_over[0] QN}
  column_n1       {u_solver.column_over[1] QN}
  column_n2       {u_solver.column_over[2] QN}
  column_n3       {u_solver.column_over[3] QN}
  reset           {u_top_regs.irq_status[0] D <C}
  reset_n         {u_top_regs.irq_enable[0] D <B1 <B}
  enable_write    {u_top_regs.irq_enable[0] D <B1}
  enable_write_n  {u_top_regs.irq_enable[0] D <A1}
  enable_select_n {u_top_regs.irq_enable[0] D <B1 <A2}
  status_write    {u_top_regs.irq_status[0] D <A2}
  status_select_n {u_top_regs.irq_status[0] D <A2 <B}
  data2_n         {u_top_regs.spare_rows[2] D <A2}
  wdata2_n        {u_cfg_bridge.host_wdata[2] QN}
  read            {u_cfg_bridge.host_write QN}
  read2_n         {u_top_regs.regs_rdata[2] D <A1}
  irq_next        {u_top_regs.irq D}
}

# the same signals after buffers that the released netlist already has
set patch_buffered_taps {
  done_n          {u_solver.done_event QN >}
  column_n        {u_solver.column_mode QN >}
  read            {u_cfg_bridge.host_write QN >}
}

# What the taps carry, as read from the released cells:
#   reset_n, reset        the clk domain's synchronized reset
#   enable_write          reset, or a write to IRQ_ENABLE
#   status_write          a write to IRQ_STATUS
#   *_select_n            the address decode of each register, low
#   data2_n               HWDATA[2] low, or reset
#   wdata2_n              HWDATA[2] low
#   read                  the transfer is a read
#   read2_n               bit 2 of the read value, low
#   irq_next              the D input of the interrupt register

# gates: name, type, inputs; a DFF's output net is its QN
set patch_gates {
  rows_low        NAND2 {row_n0 row_n1}
  rows_high       NAND2 {row_n2 row_n3}
  columns_low     NAND2 {column_n0 column_n1}
  columns_high    NAND2 {column_n2 column_n3}
  rows_within     NOR2  {rows_low rows_high}
  columns_within  NOR2  {columns_low columns_high}
  column          INV   {column_n}
  over            AOI22 {column columns_within column_n rows_within}
  stopped         NAND2 {clear_n failed_n}
  pass_done       NOR2  {done_n stopped}
  data2           INV   {wdata2_n}
  kept_n          NAND2 {status_write data2}
  status_set      INV   {budget_status}
  status_hold_n   AOI22 {pass_done over status_set kept_n}
  status_next     NOR2  {reset status_hold_n}
  budget_status   DFF   {status_next}
  enable_next     OAI22 {enable_write_n data2_n enable_write budget_enable}
  budget_enable   DFF   {enable_next}
  both            NOR2  {budget_status budget_enable}
  irq_next_n      AOI22 {irq_next irq_next both reset_n}
  irq_d           INV   {irq_next_n}
  irq_read        OAI22 {budget_enable enable_select_n budget_status status_select_n}
  read2           INV   {read2_n}
  read2_next_n    AOI22 {read2 read2 irq_read read}
}

# pins that the patch drives instead of their released nets
set patch_drives {
  {u_top_regs.irq D}              irq_d
  {u_top_regs.regs_rdata[2] D <A1} read2_next_n
}

# new flops take their names from the revision's synthesized netlist
set patch_registers {
  budget_status {u_top_regs.irq_status[2]$_DFF_P_}
  budget_enable {u_top_regs.irq_enable[2]$_DFFE_PP_}
}

# cell types, and the masters that may take each
set patch_masters {
  NAND2 {NAND2xp5_ASAP7_75t_R}
  NOR2  {NOR2xp33_ASAP7_75t_R}
  INV   {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R}
  AOI22 {AOI22xp5_ASAP7_75t_R}
  OAI22 {OAI22xp5_ASAP7_75t_R}
  DFF   {DFFHQNx1_ASAP7_75t_R}
}
