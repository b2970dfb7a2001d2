# ==============================================================================
# lane_writer_pending.sby
# Pending-write mutant proofs and their failing twins
# ==============================================================================

[tasks]
free       proof
once       proof
free_fault fault
once_fault fault

[options]
proof: mode prove
fault: mode bmc
fault: depth 6

[engines]
proof: abc pdr
fault: abc bmc3

[script]
free:       read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G RESET_ONCE=0 lle_pkg.sv lane_writer.sv lane_writer_mutant.sv lane_writer_pending.sv --top lane_writer_pending
once:       read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G RESET_ONCE=1 lle_pkg.sv lane_writer.sv lane_writer_mutant.sv lane_writer_pending.sv --top lane_writer_pending
free_fault: read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G RESET_ONCE=0 lle_pkg.sv lane_writer.sv lane_writer_mutant.sv lane_writer_pending.sv --top lane_writer_pending
once_fault: read_slang -DLLE_LANE_BUFFER_DEPTH=6 -G RESET_ONCE=1 lle_pkg.sv lane_writer.sv lane_writer_mutant.sv lane_writer_pending.sv --top lane_writer_pending
prep -top lane_writer_pending

[files]
rtl/lle_pkg.sv
rtl/lane_writer.sv
tests/formal/lane_writer_pending.sv
proof: lane_writer_mutant.sv build/formal/lane_writer_mutant.sv
fault: lane_writer_mutant.sv build/formal/lane_writer_wrong.sv
