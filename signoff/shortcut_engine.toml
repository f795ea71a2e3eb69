include = "signoff/shortcut_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/shortcut_engine/synth/shortcut_engine.v"
def = "build/shortcut_engine/final/shortcut_engine.def"
gds = "build/shortcut_engine/final/shortcut_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.macro_pin]]
name = [
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[0]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[1]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[2]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[3]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[4]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[5]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[6]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[7]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[8]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[9]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[10]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[11]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[12]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[13]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[14]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[15]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[16]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[17]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[18]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[19]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[20]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[21]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[22]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[23]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[24]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[25]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[26]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[27]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[28]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[29]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[30]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[31]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[32]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[33]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[34]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[35]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[36]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[37]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[38]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[39]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[40]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[41]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[42]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[43]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[44]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[45]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[46]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[47]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[48]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[49]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[50]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[51]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[52]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[53]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[54]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[55]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[56]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[57]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[58]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[59]",
  "lookup.learp_ways.way[0].memory.memory/A_DOUT[60]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[61]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[62]", "lookup.learp_ways.way[0].memory.memory/A_DOUT[63]",
]
reason = "the read data pins of RM_IHPSG13_1P_256x64_c2_bm_bist carry a max_capacitance of 6.4e-14 pF in the flow platform's Liberty, the kit's 0.064 pF written in farads, which no wire or flip-flop input can meet"

[[timing.macro_pin]]
name = [
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[0]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[1]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[2]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[3]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[4]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[5]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[6]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[7]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[8]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[9]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[10]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[11]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[12]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[13]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[14]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[15]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[16]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[17]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[18]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[19]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[20]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[21]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[22]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[23]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[24]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[25]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[26]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[27]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[28]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[29]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[30]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[31]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[32]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[33]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[34]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[35]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[36]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[37]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[38]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[39]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[40]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[41]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[42]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[43]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[44]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[45]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[46]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[47]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[48]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[49]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[50]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[51]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[52]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[53]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[54]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[55]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[56]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[57]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[58]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[59]",
  "lookup.learp_ways.way[1].memory.memory/A_DOUT[60]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[61]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[62]", "lookup.learp_ways.way[1].memory.memory/A_DOUT[63]",
]
reason = "the read data pins of RM_IHPSG13_1P_256x64_c2_bm_bist carry a max_capacitance of 6.4e-14 pF in the flow platform's Liberty, the kit's 0.064 pF written in farads, which no wire or flip-flop input can meet"

[[timing.macro_pin]]
name = [
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[0]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[1]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[2]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[3]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[4]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[5]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[6]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[7]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[8]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[9]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[10]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[11]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[12]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[13]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[14]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[15]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[16]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[17]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[18]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[19]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[20]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[21]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[22]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[23]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[24]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[25]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[26]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[27]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[28]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[29]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[30]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[31]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[32]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[33]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[34]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[35]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[36]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[37]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[38]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[39]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[40]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[41]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[42]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[43]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[44]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[45]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[46]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[47]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[48]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[49]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[50]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[51]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[52]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[53]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[54]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[55]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[56]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[57]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[58]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[59]",
  "lookup.learp_ways.way[2].memory.memory/A_DOUT[60]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[61]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[62]", "lookup.learp_ways.way[2].memory.memory/A_DOUT[63]",
]
reason = "the read data pins of RM_IHPSG13_1P_256x64_c2_bm_bist carry a max_capacitance of 6.4e-14 pF in the flow platform's Liberty, the kit's 0.064 pF written in farads, which no wire or flip-flop input can meet"

[[timing.macro_pin]]
name = [
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[0]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[1]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[2]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[3]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[4]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[5]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[6]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[7]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[8]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[9]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[10]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[11]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[12]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[13]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[14]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[15]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[16]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[17]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[18]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[19]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[20]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[21]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[22]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[23]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[24]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[25]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[26]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[27]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[28]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[29]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[30]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[31]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[32]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[33]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[34]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[35]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[36]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[37]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[38]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[39]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[40]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[41]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[42]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[43]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[44]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[45]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[46]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[47]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[48]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[49]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[50]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[51]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[52]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[53]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[54]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[55]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[56]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[57]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[58]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[59]",
  "lookup.learp_ways.way[3].memory.memory/A_DOUT[60]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[61]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[62]", "lookup.learp_ways.way[3].memory.memory/A_DOUT[63]",
]
reason = "the read data pins of RM_IHPSG13_1P_256x64_c2_bm_bist carry a max_capacitance of 6.4e-14 pF in the flow platform's Liberty, the kit's 0.064 pF written in farads, which no wire or flip-flop input can meet"

[[timing.macro_pin]]
name = [
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[0]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[1]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[2]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[3]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[4]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[5]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[6]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[7]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[8]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[9]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[10]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[11]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[12]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[13]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[14]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[15]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[16]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[17]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[18]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[19]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[20]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[21]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[22]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[23]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[24]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[25]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[26]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[27]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[28]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[29]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[30]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[31]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[32]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[33]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[34]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[35]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[36]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[37]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[38]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[39]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[40]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[41]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[42]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[43]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[44]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[45]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[46]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[47]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[48]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[49]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[50]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[51]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[52]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[53]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[54]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[55]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[56]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[57]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[58]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[59]",
  "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[60]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[61]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[62]", "lookup.shortcut_ways.way[0].memory.memory/A_DOUT[63]",
]
reason = "the read data pins of RM_IHPSG13_1P_256x64_c2_bm_bist carry a max_capacitance of 6.4e-14 pF in the flow platform's Liberty, the kit's 0.064 pF written in farads, which no wire or flip-flop input can meet"

[[timing.macro_pin]]
name = [
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[0]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[1]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[2]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[3]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[4]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[5]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[6]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[7]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[8]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[9]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[10]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[11]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[12]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[13]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[14]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[15]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[16]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[17]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[18]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[19]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[20]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[21]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[22]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[23]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[24]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[25]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[26]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[27]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[28]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[29]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[30]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[31]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[32]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[33]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[34]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[35]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[36]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[37]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[38]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[39]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[40]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[41]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[42]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[43]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[44]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[45]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[46]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[47]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[48]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[49]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[50]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[51]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[52]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[53]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[54]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[55]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[56]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[57]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[58]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[59]",
  "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[60]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[61]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[62]", "lookup.shortcut_ways.way[1].memory.memory/A_DOUT[63]",
]
reason = "the read data pins of RM_IHPSG13_1P_256x64_c2_bm_bist carry a max_capacitance of 6.4e-14 pF in the flow platform's Liberty, the kit's 0.064 pF written in farads, which no wire or flip-flop input can meet"

[[timing.macro_pin]]
name = [
  "lookup.vc_table.memory/A_DOUT[0]", "lookup.vc_table.memory/A_DOUT[1]", "lookup.vc_table.memory/A_DOUT[2]", "lookup.vc_table.memory/A_DOUT[3]",
  "lookup.vc_table.memory/A_DOUT[4]", "lookup.vc_table.memory/A_DOUT[5]", "lookup.vc_table.memory/A_DOUT[6]", "lookup.vc_table.memory/A_DOUT[7]",
  "lookup.vc_table.memory/A_DOUT[8]", "lookup.vc_table.memory/A_DOUT[9]", "lookup.vc_table.memory/A_DOUT[10]", "lookup.vc_table.memory/A_DOUT[11]",
  "lookup.vc_table.memory/A_DOUT[12]", "lookup.vc_table.memory/A_DOUT[13]", "lookup.vc_table.memory/A_DOUT[14]", "lookup.vc_table.memory/A_DOUT[15]",
  "lookup.vc_table.memory/A_DOUT[16]", "lookup.vc_table.memory/A_DOUT[17]", "lookup.vc_table.memory/A_DOUT[18]", "lookup.vc_table.memory/A_DOUT[19]",
  "lookup.vc_table.memory/A_DOUT[20]", "lookup.vc_table.memory/A_DOUT[21]", "lookup.vc_table.memory/A_DOUT[22]", "lookup.vc_table.memory/A_DOUT[23]",
  "lookup.vc_table.memory/A_DOUT[24]", "lookup.vc_table.memory/A_DOUT[25]", "lookup.vc_table.memory/A_DOUT[26]", "lookup.vc_table.memory/A_DOUT[27]",
  "lookup.vc_table.memory/A_DOUT[28]", "lookup.vc_table.memory/A_DOUT[29]", "lookup.vc_table.memory/A_DOUT[30]", "lookup.vc_table.memory/A_DOUT[31]",
  "lookup.vc_table.memory/A_DOUT[32]", "lookup.vc_table.memory/A_DOUT[33]", "lookup.vc_table.memory/A_DOUT[34]", "lookup.vc_table.memory/A_DOUT[35]",
  "lookup.vc_table.memory/A_DOUT[36]", "lookup.vc_table.memory/A_DOUT[37]", "lookup.vc_table.memory/A_DOUT[38]", "lookup.vc_table.memory/A_DOUT[39]",
  "lookup.vc_table.memory/A_DOUT[40]", "lookup.vc_table.memory/A_DOUT[41]", "lookup.vc_table.memory/A_DOUT[42]", "lookup.vc_table.memory/A_DOUT[43]",
  "lookup.vc_table.memory/A_DOUT[44]", "lookup.vc_table.memory/A_DOUT[45]", "lookup.vc_table.memory/A_DOUT[46]", "lookup.vc_table.memory/A_DOUT[47]",
]
reason = "the read data pins of RM_IHPSG13_1P_256x48_c2_bm_bist carry a max_capacitance of 6.4e-14 pF in the flow platform's Liberty, the kit's 0.064 pF written in farads, which no wire or flip-flop input can meet"

[[allow]]
what = "constant_output"
names = ["sar_descriptor[0]", "sar_descriptor[1]", "sar_descriptor[32]", "sar_descriptor[33]",
         "sar_descriptor[64]", "sar_descriptor[65]", "sar_descriptor[96]", "sar_descriptor[97]"]
reason = "bits 1:0 of each uplink's VC descriptor are reserved and always 0, as the interface specifies for the SAR output"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the reset is asserted asynchronously and released through the two-stage synchronizer"

# Faults that the bench must catch, each at the port outputs of the run named
[[fault]]
patch = "tests/faults/evicted_key_way.patch"
fails = "bench:run/test=control"

[[fault]]
patch = "tests/faults/skid_cut_mark_lost.patch"
fails = "bench:run/test=errors"

[decks]
extra_rules = false
