# crg_part spare cells

# Mix and grid
# A cluster of the mix stands on every square of about spare_pitch microns
# of rows, so that every cell has a full cluster within about 25 um. The
# gates serve decodes, AND-OR and OR-AND terms, muxing (AO22 with an
# inverter), compares, inversion and buffering. A register decode of a
# 14-bit address mapped to these kinds takes six AND4 and eight inverters,
# so a cluster holds two and three of them. The gates are RVT: a patched path
# can spend their delay, and they leak a tenth of LVT.
set spare_pitch 30
set spare_mix {
  {inv_0 INVx1_ASAP7_75t_R}
  {inv_1 INVx1_ASAP7_75t_R}
  {inv_2 INVx1_ASAP7_75t_R}
  {buf BUFx2_ASAP7_75t_R}
  {nand2_0 NAND2x1_ASAP7_75t_R}
  {nand2_1 NAND2x1_ASAP7_75t_R}
  {nor2_0 NOR2x1_ASAP7_75t_R}
  {nor2_1 NOR2x1_ASAP7_75t_R}
  {nand3 NAND3x1_ASAP7_75t_R}
  {nor3 NOR3x1_ASAP7_75t_R}
  {and4_0 AND4x1_ASAP7_75t_R}
  {and4_1 AND4x1_ASAP7_75t_R}
  {aoi21 AOI21x1_ASAP7_75t_R}
  {oai21 OAI21x1_ASAP7_75t_R}
  {aoi22 AOI22x1_ASAP7_75t_R}
  {oai22 OAI22x1_ASAP7_75t_R}
  {ao22 AO22x1_ASAP7_75t_R}
  {xor2 XOR2x1_ASAP7_75t_R}
  {xnor2 XNOR2x1_ASAP7_75t_R}
  {tiehi TIEHIx1_ASAP7_75t_R}
  {tielo TIELOx1_ASAP7_75t_R}
  {flop SDFHx1_ASAP7_75t_R}
}
