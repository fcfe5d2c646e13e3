include = ["signoff/gcr.limits.toml", "signoff/gcr.common.toml", "signoff/gcr.sources.toml"]
name = "gcr-base-eco"
design = "eco/design.json"

[vars]
variant = "base-eco"

# The patched RTL's synthesis is the reference for equiv. The layout is the
# release's final base database with the CLEAR_ERRORS patch.
[files]
synth = "build/gcr/base-eco/results/ihp-sg13g2/gcr_top/base/1_2_yosys.v"
odb = "build/gcr/base-eco/results/ihp-sg13g2/gcr_top/base/6_final.odb"
gds = "build/gcr/base-eco/results/ihp-sg13g2/gcr_top/base/6_final.gds"

# PATCH SIZE
# The resynthesized fan-in cones of the 128 changed counter bits hold 1,074
# cells. The patch adds 762 cells for them: 241 nets of the cones are proved
# equal to nets of the release, or to their complement, and join them (by an
# inverter for a complement) while those nets stay within the fanout limit,
# and 88 synthesis buffers are left out. The sweep behind them removes 258
# cells of the old cones. Timing repair, buffers and antenna diodes may add a
# tenth to the copy. No start cell may be moved or resized.
[[goal]]
figure = "cells_added"
max = 838

[[goal]]
figure = "cells_removed"
max = 258

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[frozen]
start = "build/gcr/base/results/ihp-sg13g2/gcr_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds the new fan-in cones of the cleared counters and removes the gates of the old ones that drive nothing"
# REMOVED CELLS
# Written by flow/functional_eco/except_list.py from the patch record.
except = [
  "_67680_",
  "_67690_",
  "_67693_",
  "_67695_",
  "_67698_",
  "_67700_",
  "_67703_",
  "_67705_",
  "_67708_",
  "_67710_",
  "_67712_",
  "_67714_",
  "_67716_",
  "_67718_",
  "_67721_",
  "_67723_",
  "_67725_",
  "_67727_",
  "_67731_",
  "_67732_",
  "_68089_",
  "_68091_",
  "_68094_",
  "_68096_",
  "_68099_",
  "_68101_",
  "_68104_",
  "_68106_",
  "_68109_",
  "_68110_",
  "_68112_",
  "_68114_",
  "_68116_",
  "_68118_",
  "_68120_",
  "_68122_",
  "_68125_",
  "_68127_",
  "_68129_",
  "_68130_",
  "_68132_",
  "_68134_",
  "_68137_",
  "_68139_",
  "_68141_",
  "_68142_",
  "_68144_",
  "_68145_",
  "_68185_",
  "_68187_",
  "_68190_",
  "_68192_",
  "_68195_",
  "_68197_",
  "_68200_",
  "_68201_",
  "_68203_",
  "_68204_",
  "_68206_",
  "_68208_",
  "_68210_",
  "_68212_",
  "_68214_",
  "_68216_",
  "_68219_",
  "_68221_",
  "_68224_",
  "_68225_",
  "_68227_",
  "_68228_",
  "_68230_",
  "_68231_",
  "_68233_",
  "_68235_",
  "_68238_",
  "_68239_",
  "_68241_",
  "_68242_",
  "_75125_",
  "_75126_",
  "_75128_",
  "_75130_",
  "_75134_",
  "_75136_",
  "_75137_",
  "_75138_",
  "_75140_",
  "_75141_",
  "_75142_",
  "_75143_",
  "_75144_",
  "_75145_",
  "_75146_",
  "_75147_",
  "_75149_",
  "_75151_",
  "_75152_",
  "_75154_",
  "_75157_",
  "_75158_",
  "_75160_",
  "_75162_",
  "_75163_",
  "_75164_",
  "_75166_",
  "_75167_",
  "_75168_",
  "_75170_",
  "_75172_",
  "_75173_",
  "_75185_",
  "_75186_",
  "_75354_",
  "_75359_",
  "_75361_",
  "_75362_",
  "_75365_",
  "_75366_",
  "_75367_",
  "_75374_",
  "_75385_",
  "_75402_",
  "_75403_",
  "_75408_",
  "_75409_",
  "_75412_",
  "_75413_",
  "_75414_",
  "_75424_",
  "_75425_",
  "_75446_",
  "_75457_",
  "_75460_",
  "_75461_",
  "_75466_",
  "_75469_",
  "_75470_",
  "_75471_",
  "_75472_",
  "_75479_",
  "_75480_",
  "_75481_",
  "_75482_",
  "_75483_",
  "_75484_",
  "_75485_",
  "_75486_",
  "_75487_",
  "_75488_",
  "_75489_",
  "_75490_",
  "_75491_",
  "_75492_",
  "_75493_",
  "_75494_",
  "_75495_",
  "_75496_",
  "_75497_",
  "_75498_",
  "_75504_",
  "_75505_",
  "_75508_",
  "_75509_",
  "_75512_",
  "_75514_",
  "_75516_",
  "_75517_",
  "_75522_",
  "_75523_",
  "_75524_",
  "_75525_",
  "_75526_",
  "_75527_",
  "_75528_",
  "_75529_",
  "_75530_",
  "_75531_",
  "_75532_",
  "_75533_",
  "_75534_",
  "_75535_",
  "_75536_",
  "_75537_",
  "_75538_",
  "_75539_",
  "_75541_",
  "_75542_",
  "_75543_",
  "_75678_",
  "_75679_",
  "_75680_",
  "_75681_",
  "_75682_",
  "_75683_",
  "_75684_",
  "_75685_",
  "_75686_",
  "_75687_",
  "_75688_",
  "_75689_",
  "_75690_",
  "_75691_",
  "_75692_",
  "_75697_",
  "_75700_",
  "_75701_",
  "_75702_",
  "_75703_",
  "_75708_",
  "_75709_",
  "_75710_",
  "_75711_",
  "_75712_",
  "_75713_",
  "_75714_",
  "_75715_",
  "_75716_",
  "_75717_",
  "_75718_",
  "_75719_",
  "_75720_",
  "_75721_",
  "_75722_",
  "_75723_",
  "_75724_",
  "_75725_",
  "_75730_",
  "_75734_",
  "_75735_",
  "_75736_",
  "_75741_",
  "_75742_",
  "_75743_",
  "_75744_",
  "_75745_",
  "_75746_",
  "_75747_",
  "_75748_",
  "_75749_",
  "_75750_",
  "_75751_",
  "_75752_",
  "_75753_",
  "_75754_",
  "_75755_",
  "_75756_",
  "_75757_",
  "_75758_",
  "_75759_",
  "_75764_",
  "_75767_",
  "_75768_",
  "_75769_",
  "_75774_",
  "_75775_",
  "_75776_",
  "_77826_",
  "_77827_",
]
