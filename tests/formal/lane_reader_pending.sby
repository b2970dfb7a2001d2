# ==============================================================================
# lane_reader_pending.sby
# Lane reader entry use proof, reach, twins and open points
# ==============================================================================

[tasks]
reader         proof
reader_reach   reach
reader_beyond  fault
reader_noreset fault
reader_short   open
reader_first   open

[options]
multiclock on
proof: mode prove
proof: depth 4
reach: mode cover
reach: depth 40
fault: mode bmc
fault: depth 20
reader_short: mode bmc
reader_short: depth 20
reader_first: mode bmc
reader_first: depth 40

[engines]
smtbmc yices

[script]
read_verilog -sv -formal -DLLE_LANE_BUFFER_DEPTH=6 kit_flops.v lane_reader_env.v
proof:          chparam -set RESET_EDGES 2 -set LEMMAS 1 lane_reader_env
reach:          chparam -set RESET_EDGES 2 -set LEMMAS 0 lane_reader_env
fault:          chparam -set RESET_EDGES 2 -set LEMMAS 0 lane_reader_env
reader_short:   chparam -set RESET_EDGES 1 -set LEMMAS 0 lane_reader_env
reader_first:   chparam -set RESET_EDGES 2 -set LEMMAS 0 lane_reader_env
proof:          read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G LEMMAS=1 lle_pkg.sv sync_cell.sv reset_sync.sv lane_writer.sv lane_reader.sv lane_reader_pending.sv --top lane_reader_pending
reach:          read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G LEMMAS=0 lle_pkg.sv sync_cell.sv reset_sync.sv lane_writer.sv lane_reader.sv lane_reader_pending.sv --top lane_reader_pending
fault:          read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G LEMMAS=0 -G LOADED_WORDS=1 lle_pkg.sv sync_cell.sv reset_sync.sv lane_writer.sv lane_reader.sv lane_reader_pending.sv --top lane_reader_pending
reader_short:   read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G LEMMAS=0 lle_pkg.sv sync_cell.sv reset_sync.sv lane_writer.sv lane_reader.sv lane_reader_pending.sv --top lane_reader_pending
reader_first:   read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G LEMMAS=0 -G FIRST_EDGE=1 lle_pkg.sv sync_cell.sv reset_sync.sv lane_writer.sv lane_reader.sv lane_reader_pending.sv --top lane_reader_pending
prep -top lane_reader_pending

[files]
rtl/lle_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/lane_writer.sv
tests/formal/kit_flops.v
tests/formal/lane_reader_env.v
tests/formal/lane_reader_pending.sv
proof: rtl/lane_reader.sv
reach: rtl/lane_reader.sv
open: rtl/lane_reader.sv
reader_beyond: lane_reader.sv build/formal/lane_reader_beyond.sv
reader_noreset: lane_reader.sv build/formal/lane_reader_noreset.sv
