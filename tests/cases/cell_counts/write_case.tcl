set platform $::env(CASE_PLATFORM)
set folder $::env(CASE_OUTPUT)
file mkdir $folder

# LIBRARIES
# The Liberty view marks the flops as sequential in the database.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip case]

# ONE CELL OF EACH KIND
set cells {
  _101_               INVx1_ASAP7_75t_R     NONE
  own_reg             DFFHQNx1_ASAP7_75t_R  NONE
  u_unit0.count_reg   DFFHQNx1_ASAP7_75t_R  NONE
  u_unit1.state_reg   SDFHx1_ASAP7_75t_R    NONE
  u_unit0.tie_high    TIEHIx1_ASAP7_75t_R   NONE
  u_unit0.tie_high_7  TIEHIx1_ASAP7_75t_R   TIMING
  scan_out_gate_0     AND2x2_ASAP7_75t_R    NONE
  scan_out_buffer_0   BUFx2_ASAP7_75t_R     NONE
  input1              BUFx2_ASAP7_75t_R     TIMING
  output2             BUFx2_ASAP7_75t_R     TIMING
  port_buffer3        BUFx2_ASAP7_75t_R     TIMING
  clkbuf_0_clk        BUFx12_ASAP7_75t_R    TIMING
  rebuffer4           BUFx2_ASAP7_75t_R     TIMING
  load_slew5          BUFx2_ASAP7_75t_R     TIMING
  max_length6         BUFx2_ASAP7_75t_R     TIMING
  wire7               BUFx2_ASAP7_75t_R     TIMING
  split8              BUFx2_ASAP7_75t_R     TIMING
  remap9              AO21x1_ASAP7_75t_R    TIMING
  _101__12            INVx1_ASAP7_75t_R     TIMING
  hold10              BUFx2_ASAP7_75t_R     TIMING
  hold11              HB1xp67_ASAP7_75t_R   TIMING
  u_unit0.u_macro     fakeram_256x64        NONE
  u_unit1.u_macro     fakeram_256x64        NONE
  TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R   DIST
  FILLER_0_1          FILLER_ASAP7_75t_R    DIST
  FILLER_0_2          DECAPx1_ASAP7_75t_R   DIST
}
foreach {name cell source} $cells {
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setSourceType $source
}
write_db $folder/good.odb

# A buffer that timing repair made under a name that no rule knows
set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] mystery_buffer7]
$inst setSourceType TIMING
write_db $folder/unclassed.odb
