# spare group
# kind, cell and number of each cell in one group, 13 cells and 1.81 um2
set spare_group {
  flop SDFHx1_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi AOI22x1_ASAP7_75t_R 1
  oai OAI22x1_ASAP7_75t_R 1
  xor XOR2x1_ASAP7_75t_R 1
  inv INVx2_ASAP7_75t_R 2
  buf BUFx4_ASAP7_75t_R 1
  tie TIELOx1_ASAP7_75t_R 1
}

# reach
set spare_reach 30.0
set spare_scan_enable scan_en
