# ============================================================================
# lle_port_eco.toml
# Sign-off configuration of the overflow ECO layout
# ============================================================================

include = "signoff/lle_port.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lle_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lle_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/lle_port/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# Removed released cells, written by flow/eco_except.py from the ECO patch
except = [
  "_070496_",
  "_071012_",
  "_071021_",
  "_071267_",
  "_071710_",
  "_071711_",
  "_071712_",
  "_071713_",
  "_071714_",
  "_071746_",
  "_071747_",
  "_071752_",
  "_071804_",
  "_072177_",
  "_072217_",
  "_072270_",
  "_072271_",
  "_072274_",
  "_072275_",
  "_073144_",
  "_073558_",
  "_076699_",
  "_084249_",
  "_084250_",
  "_084251_",
  "_084252_",
  "_084253_",
  "_084254_",
  "_084255_",
  "_084256_",
  "_084257_",
  "_084260_",
  "_084261_",
  "_084262_",
  "_084263_",
  "_084264_",
  "_084265_",
  "_084267_",
  "_084268_",
  "_084269_",
  "_084270_",
  "_085339_",
  "_085340_",
  "_085341_",
  "_085342_",
  "_085343_",
  "_085344_",
  "_085347_",
  "_085348_",
  "_085353_",
  "_085354_",
  "_085355_",
  "_085358_",
  "_085360_",
  "_085361_",
  "_085366_",
  "_085367_",
  "_085368_",
  "_085369_",
  "_085370_",
  "_085371_",
  "_085372_",
  "_085373_",
  "_085374_",
  "_085375_",
  "_085376_",
  "_085377_",
  "_085380_",
  "_085381_",
  "_085382_",
  "_085384_",
  "_085386_",
  "_085387_",
  "_085393_",
  "_085396_",
  "_085397_",
  "_085398_",
  "_085399_",
  "_085400_",
  "_085401_",
  "_085402_",
  "_085403_",
  "_085405_",
  "_085406_",
  "_085407_",
  "_085408_",
  "_085409_",
  "_085411_",
  "_085412_",
  "_085413_",
  "_085414_",
  "_085415_",
  "_085416_",
  "_085417_",
  "_085418_",
  "_085419_",
  "_085420_",
  "_085667_",
  "_085670_",
  "_085671_",
  "_085682_",
  "_085717_",
  "_085875_",
  "_085876_",
  "_085877_",
  "_087188_",
  "_088721_",
  "_088722_",
  "_088723_",
  "_088724_",
  "_090926_",
  "_093112_",
  "_093113_",
  "_097332_",
  "_097823_",
  "_098175_",
  "_098293_",
  "_098294_",
  "_098457_",
  "_098458_",
  "_098459_",
  "_098490_",
  "_098491_",
  "_098659_",
  "_100663_",
  "_101051_",
  "_101500_",
  "_101802_",
  "_101803_",
  "_101877_",
  "_101878_",
  "_103829_",
  "_103830_",
  "_103831_",
  "_104968_",
  "_107231_",
  "_107627_",
  "_107628_",
  "_107629_",
  "_107630_",
  "_107631_",
  "_107632_",
  "_107633_",
  "_107636_",
  "_107641_",
  "_107643_",
  "_107644_",
  "_107645_",
  "_107646_",
  "_107647_",
  "_107648_",
  "_107649_",
  "_107650_",
  "_107651_",
  "_107652_",
  "_107653_",
  "_107654_",
  "_107655_",
  "_107656_",
  "_107657_",
  "_107658_",
  "_107671_",
  "_107673_",
  "_107676_",
  "_107678_",
  "_107679_",
  "_107680_",
  "_107681_",
  "_107682_",
  "_107683_",
  "_107684_",
  "_107685_",
  "_107693_",
  "_107748_",
  "_107775_",
  "_107776_",
  "_107780_",
  "_107781_",
  "_107782_",
  "_107783_",
  "_107784_",
  "_107785_",
  "_107786_",
  "_107787_",
  "_107788_",
  "_107789_",
  "_107790_",
  "_107791_",
  "_107792_",
  "_107793_",
  "_107794_",
  "_107795_",
  "_107796_",
  "_107797_",
  "_107798_",
  "_107799_",
  "_107800_",
  "_107801_",
  "_107802_",
  "_107821_",
  "_107822_",
  "_107949_",
  "_107955_",
  "_107956_",
  "_107965_",
  "_107978_",
  "_107979_",
  "_108862_",
  "_108863_",
  "_108864_",
  "_108870_",
  "_108872_",
  "_108873_",
  "_108874_",
  "_108875_",
  "_108876_",
  "_108878_",
  "_108879_",
  "_108880_",
  "_108881_",
  "_108882_",
  "_108883_",
  "_108884_",
  "_108896_",
  "_108897_",
  "_108900_",
  "_108901_",
  "_108902_",
  "_109341_",
  "_110049_",
  "_110050_",
  "_111581_",
  "_111663_",
  "_112121_",
  "_112212_",
  "_113018_",
  "_113044_",
  "_113045_",
  "_113077_",
  "_113078_",
  "_113079_",
  "_113081_",
  "_113082_",
  "_113083_",
  "_113084_",
  "_113085_",
  "_113103_",
  "_113104_",
  "_113128_",
  "_113129_",
  "_113131_",
  "_113134_",
  "_113135_",
  "_113137_",
  "_113138_",
  "_113139_",
  "_113140_",
  "_113142_",
  "_113146_",
  "_113147_",
  "_113149_",
  "_113154_",
  "_113155_",
  "_113157_",
  "_113158_",
  "_113159_",
  "_113163_",
  "_113164_",
  "_113165_",
  "_113166_",
  "_113174_",
  "_113178_",
  "_113728_",
  "_113729_",
  "_113730_",
  "_113733_",
  "_113909_",
  "_113910_",
  "_113911_",
  "_114011_",
  "_114012_",
  "_114190_",
  "_114242_",
  "_114390_",
  "hold11048",
  "hold11071",
  "hold11395",
  "rebuffer1509",
  "rebuffer3222",
  "rebuffer3254",
  "rebuffer4145",
  "rebuffer4205",
  "rebuffer4336",
  "rebuffer4462",
  "rebuffer5091",
  "rebuffer5092",
  "rebuffer5093",
  "rebuffer5097",
  "rebuffer5100",
  "rebuffer5110",
  "rebuffer5120",
  "rebuffer5121",
  "rebuffer5122",
  "rebuffer5123",
  "rebuffer5130",
  "rebuffer5131",
  "rebuffer5132",
  "rebuffer6019",
  "rebuffer6020",
  "u_apb_regs.u_apb_core_regs.count_pulse[9]$_SDFF_PP0_",
]
# End of removed released cells
reason = "the patch removes the released gates and buffers that its new logic leaves without loads, and the pulse register that LANE_OVERFLOWS no longer counts from; no released cell moves"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The ECO's RTL patch without the fix must fail the overflow runs
[[fault]]
patch = "tests/faults/eco_without_fix.patch"
build = "make eco-sources"
fails = "bench:run/test=overflow,ppm=600,seed=10"

# A good flag from the header alone must fail the bench. On the patched RTL
# no unsent flit reaches the capture stream in the overflow runs, so the
# workload run's flag check catches it first.
[[fault]]
patch = "tests/faults/good_flag_header_only.patch"
build = "make eco-sources"
fails = "bench:run/test=workload,seed=1"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# The patch adds 440 cells and removes 310 released ones. Repair may add 10
# cells and swap no released cell. Rerouted nets are held to twice the 809
# nets that the patch changes, which lets detailed routing rip up about one
# neighbouring net for each.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 310

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1618

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n*", "presetn"]
modes  = ["shift"]
reason = "asynchronous resets, released through reset synchronizers; shift has pclk alone"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n*", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane_rx*.u_lane_rx.u_writer.write_gray*", "g_lane_rx*.u_lane_rx.u_writer.lane_loaded"]
reason = "lane buffer Gray write pointer and lane-up level into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_apb_slave.request", "u_apb_regs.u_apb_core_regs.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from   = ["g_lane_rx*.u_lane_rx.u_writer.entry*"]
reason = "lane buffer entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_apb_slave.command_*", "u_apb_regs.u_apb_slave.staging*", "u_apb_regs.u_apb_core_regs.read_data*"]
reason = "bridge words, held stable from before the request until after the acknowledge"
