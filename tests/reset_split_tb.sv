// ============================================================================
// reset_split_tb.sv
// Resets split across one decision's flops
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Places inside the port
// ----------------------------------------------------------------------------

`define SPLIT_CORE_REGS u_apb_regs.u_apb_core_regs
`define SPLIT_RAM_LOW   u_script_seq.u_script_mem.u_bank0.u_ram
`define SPLIT_RAM_HIGH  u_script_seq.u_script_mem.u_bank1.u_ram

package reset_split_pkg;

  localparam realtime PCLK_PERIOD     = 10.0;
  localparam realtime CORE_PERIOD     = 1.0;
  localparam realtime RESET_SKEW      = 0.1;
  localparam realtime SAMPLE_LEAD     = 0.05;
  localparam realtime DRIVE_DELAY     = 1.0;
  localparam int      ACCESS_LIMIT    = 12;
  localparam int      MAX_FLOPS       = 64;

  // A core reset that starts at the response edge or at the edge before it
  // may end the access either way, and an access that ends without PSLVERR
  // reads the value from before the reset. The edge before is allowed so
  // that the pclk side may register the core-reset indication.
  localparam int      EITHER_OUTCOME_EDGES = 2;

  localparam logic [13:0] ADDRESS_CTRL         = 14'h004;
  localparam logic [13:0] ADDRESS_STATUS       = 14'h008;
  localparam logic [13:0] ADDRESS_SCRIPT_START = 14'h00C;
  localparam logic [7:0]  RUNNING_ENTRY        = 8'h5A;
  localparam logic [7:0]  COMMIT_ENTRY         = 8'hA5;
  localparam logic [31:0] START_WRITE          = 32'h0000_000A;

  localparam int LIST_BRIDGE      = 0;
  localparam int LIST_MEMORY_PORT = 1;

  typedef enum int {
    CORE_RESET_READ,
    CORE_RESET_WRITE,
    PCLK_RESET_WRITE,
    PCLK_RESET_COMMIT,
    CORE_RESET_COMMIT
  } case_kind_t;

  typedef struct {
    bit          ended;
    bit          abandoned;
    int          edges;
    logic        error;
    logic [31:0] data;
    realtime     setup_edge;
  } apb_result_t;

  typedef struct {
    int      address;
    realtime at;
  } memory_write_t;

  typedef struct {
    logic [12:2]  address;
    logic         write;
    logic [31:0]  wdata;
    logic [95:0]  staging;
  } command_t;

  // Fault texts joined with semicolons
  function automatic string joined(string text, string more);
    if (text == "")
      return more;
    if (more == "")
      return text;
    return {text, "; ", more};
  endfunction

  function automatic string kind_name(case_kind_t kind);
    case (kind)
      CORE_RESET_READ:   return "core-reset-read";
      CORE_RESET_WRITE:  return "core-reset-write";
      PCLK_RESET_WRITE:  return "presetn-write";
      PCLK_RESET_COMMIT: return "presetn-commit";
      default:           return "core-reset-commit";
    endcase
  endfunction

  function automatic logic [13:0] word_address(logic [7:0] entry, int word);
    return 14'h1000 + 14'(entry) * 14'd16 + 14'(word) * 14'd4;
  endfunction

  // Every entry is a plain jump to itself, with reserved bits that name it
  function automatic logic [127:0] golden_entry(int entry);
    logic [7:0] index;
    index = entry[7:0];
    return {8'hC3, index, ~index, index, 16'h5EED ^ {index, index}, index, ~index, 8'h96 ^ index, index,
            index[4:0], 3'b000, index, 8'h00, 10'h000, 8'h00, 4'h0, 2'd3};
  endfunction

  // The commit keeps the jump and changes reserved bits in both banks.
  // Word 3 also sets CTRL bits arm, start and clear, which a commit taken
  // as a register write would show.
  function automatic logic [127:0] commit_entry();
    logic [127:0] value;
    value          = golden_entry(COMMIT_ENTRY);
    value[127:96]  = 32'h5A5A_A50B;
    value[95:64]   = value[95:64] ^ 32'hFFFF_0F0F;
    value[63:43]   = value[63:43] ^ 21'h1F_FFFF;
    return value;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// One copy of the port with its own APB master
// ----------------------------------------------------------------------------

module reset_split_copy
  import reset_split_pkg::*;
(
  input logic       pclk,
  input logic       core_clk,
  input logic [3:0] rx_clk,
  input logic       core_rst_n,
  input logic       presetn
);

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [13:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

`ifdef LLE_TOP
  `LLE_TOP dut (
`else
  lle_port dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .pclk           (pclk),
    .presetn        (presetn),
    .pipe_rx_data0  (64'd0),
    .pipe_rx_data1  (64'd0),
    .pipe_rx_data2  (64'd0),
    .pipe_rx_data3  (64'd0),
    .pipe_rx_valid0 (1'b0),
    .pipe_rx_valid1 (1'b0),
    .pipe_rx_valid2 (1'b0),
    .pipe_rx_valid3 (1'b0),
    .pipe_tx_data0  (),
    .pipe_tx_data1  (),
    .pipe_tx_data2  (),
    .pipe_tx_data3  (),
    .cap_data       (),
    .cap_valid      (),
    .cap_first      (),
    .cap_last       (),
    .cap_flags      (),
    .trigger_in     (1'b0),
    .trigger_out    (),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_paddr      (paddr),
    .apb_pwdata     (pwdata),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       ()
  );

  // --------------------------------------------------------------------------
  // Controls from the bench
  // --------------------------------------------------------------------------

  bit            abandoned;
  bit            watching;
  bit            watch_pready;
  realtime       setup_edge;
  realtime       post_reads_at;
  string         faults;
  command_t      accepts[$];
  memory_write_t memory_writes[$];
  int            script_starts;
  int            counter_clears;
  int            extra_pready;

  task automatic fault(input string text);
    faults = joined(faults, text);
  endtask

  function automatic void clear();
    abandoned     = 1'b0;
    watching      = 1'b0;
    watch_pready  = 1'b0;
    setup_edge    = 0;
    post_reads_at = 0;
    faults        = "";
    accepts.delete();
    script_starts  = 0;
    counter_clears = 0;
    extra_pready   = 0;
    memory_writes.delete();
  endfunction

  // Presetn takes the master off the bus, a little after the split so
  // that both copies sample the same bus at the split edge
  function automatic void abandon();
    abandoned = 1'b1;
    psel      = 1'b0;
    penable   = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Script memory
  // --------------------------------------------------------------------------

  function automatic logic [127:0] entry_value(int entry);
    return {dut.`SPLIT_RAM_HIGH.memory[entry], dut.`SPLIT_RAM_LOW.memory[entry]};
  endfunction

  function automatic void load_entry(int entry, logic [127:0] value);
    dut.`SPLIT_RAM_LOW.memory[entry]  = value[63:0];
    dut.`SPLIT_RAM_HIGH.memory[entry] = value[127:64];
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Every monitor samples just before the rising edge, and the master
  // drives a little after it, the same in any simulator
  always @(negedge core_clk) begin
    #(CORE_PERIOD / 2 - SAMPLE_LEAD);
    if (watching && dut.`SPLIT_CORE_REGS.rst_n === 1'b1) begin
      if (dut.`SPLIT_CORE_REGS.accept !== 1'b0)
        accepts.push_back('{dut.`SPLIT_CORE_REGS.bridge_address, dut.`SPLIT_CORE_REGS.bridge_write,
                            dut.`SPLIT_CORE_REGS.bridge_wdata, dut.`SPLIT_CORE_REGS.bridge_staging});
      if (dut.`SPLIT_CORE_REGS.script_start !== 1'b0)
        script_starts++;
      if (dut.`SPLIT_CORE_REGS.counter_clear !== 1'b0)
        counter_clears++;
    end
    if (dut.`SPLIT_RAM_LOW.ce_in === 1'b1 && dut.`SPLIT_RAM_LOW.we_in === 1'b1)
      memory_writes.push_back('{int'(dut.`SPLIT_RAM_LOW.addr_in), $realtime + SAMPLE_LEAD});
  end

  logic        bus_pready;
  logic        bus_pslverr;
  logic [31:0] bus_prdata;

  always @(negedge pclk) begin
    #(PCLK_PERIOD / 2 - SAMPLE_LEAD);
    bus_pready  = pready;
    bus_pslverr = pslverr;
    bus_prdata  = prdata;
    if (watch_pready && pready !== 1'b0 && !(psel === 1'b1 && penable === 1'b1)) begin
      if (extra_pready == 0)
        fault($sformatf("pready %b outside an access phase at the edge of %0.1f ns", pready,
                        $realtime + SAMPLE_LEAD));
      extra_pready++;
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  task automatic next_edge();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // Drives for the next edge, so the setup edge is the one after the call
  task automatic apb_setup(input bit write, input logic [13:0] address, input logic [31:0] data);
    if (abandoned)
      return;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
  endtask

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // From the setup edge to just after the completing edge
  task automatic apb_complete(output apb_result_t result);
    result = '{ended: 1'b0, abandoned: 1'b0, edges: 0, error: 1'bx, data: 'x, setup_edge: 0};
    next_edge();
    result.setup_edge = $realtime - DRIVE_DELAY;
    if (!abandoned)
      penable = 1'b1;
    for (int edge_count = 1; edge_count <= ACCESS_LIMIT; edge_count++) begin
      next_edge();
      if (abandoned) begin
        result.abandoned = 1'b1;
        return;
      end
      if (bus_pready !== 1'b0) begin
        result.ended = (bus_pready === 1'b1);
        result.edges = edge_count;
        result.error = bus_pslverr;
        result.data  = bus_prdata;
        return;
      end
    end
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output apb_result_t result);
    next_edge();
    apb_setup(write, address, data);
    apb_complete(result);
    apb_idle();
  endtask

  function automatic string describe(apb_result_t result);
    if (result.abandoned)
      return "abandoned";
    if (result.edges != 0 && !result.ended)
      return $sformatf("pready unknown %0d edges after the setup edge", result.edges);
    if (!result.ended)
      return $sformatf("no pready within %0d pclk edges of the setup edge", ACCESS_LIMIT);
    return $sformatf("PSLVERR %b, prdata %h, after %0d edges", result.error, result.data, result.edges);
  endfunction

  // A normal access, whose value is checked only where it completes
  task automatic expect_okay(input string name, input bit write, input logic [13:0] address,
                             input logic [31:0] data, output bit okay, output logic [31:0] value);
    apb_result_t result;
    apb_access(write, address, data, result);
    value = result.data;
    okay  = result.ended && result.error === 1'b0 && !$isunknown(result.data);
    if (!okay)
      fault($sformatf("%s: %s", name, describe(result)));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Values read in the run without a split
  logic [31:0] status_running;
  logic [31:0] status_after_reset;
  int          response_edges;

  task automatic wait_post_reads();
    wait (post_reads_at != 0);
    if (post_reads_at > $realtime)
      #(post_reads_at - $realtime);
  endtask

  function automatic command_t intended(case_kind_t kind);
    command_t command;
    logic [127:0] entry;
    entry = commit_entry();
    if (kind == PCLK_RESET_COMMIT || kind == CORE_RESET_COMMIT)
      command = '{word_address(COMMIT_ENTRY, 3) >> 2, 1'b1, entry[127:96], entry[95:0]};
    else
      command = '{ADDRESS_SCRIPT_START >> 2, 1'b1, START_WRITE, 96'd0};
    return command;
  endfunction

  // split 0 is the run without a split, whose resets come after the access
  task automatic run_case(input case_kind_t kind, input bit split, input bit either_outcome);
    apb_result_t first;
    apb_result_t second;
    logic [31:0] value;
    bit          okay;
    logic [127:0] entry;
    bit          read_access;
    bit          commit;

    read_access = (kind == CORE_RESET_READ);
    commit      = (kind == PCLK_RESET_COMMIT || kind == CORE_RESET_COMMIT);
    entry       = commit_entry();

    // Preparation
    if (kind == CORE_RESET_READ || kind == CORE_RESET_WRITE) begin
      expect_okay("SCRIPT_START write", 1'b1, ADDRESS_SCRIPT_START, 32'(RUNNING_ENTRY), okay, value);
      expect_okay("CTRL start", 1'b1, ADDRESS_CTRL, 32'h2, okay, value);
      repeat (2) next_edge();
    end
    if (commit) begin
      for (int word = 0; word < 3; word++)
        expect_okay("staging write", 1'b1, word_address(COMMIT_ENTRY, word), entry[32*word +: 32], okay, value);
      next_edge();
    end
    if (faults != "")
      fault("preparation failed");
    watch_pready = (kind != PCLK_RESET_WRITE && kind != PCLK_RESET_COMMIT);

    // Access under test
    next_edge();
    if (read_access)
      apb_setup(1'b0, ADDRESS_STATUS, 32'd0);
    else if (commit)
      apb_setup(1'b1, word_address(COMMIT_ENTRY, 3), entry[127:96]);
    else
      apb_setup(1'b1, ADDRESS_SCRIPT_START, START_WRITE);
    setup_edge = $realtime - DRIVE_DELAY + PCLK_PERIOD;
    apb_complete(first);

    if (!split) begin
      if (!first.ended || first.error !== 1'b0)
        fault($sformatf("access without a split: %s", describe(first)));
      if (read_access)
        status_running = first.data;
      response_edges = first.edges;
    end else if (kind == CORE_RESET_READ || kind == CORE_RESET_WRITE || kind == CORE_RESET_COMMIT) begin
      if (!first.ended)
        fault(describe(first));
      else if (first.error === 1'b1 && (!read_access || first.data === 32'd0))
        ;
      else if (either_outcome && first.error === 1'b0 && (!read_access || first.data === status_running))
        ;
      else if (read_access)
        fault($sformatf("access ended with %s, not PSLVERR and prdata 0", describe(first)));
      else
        fault($sformatf("access ended with %s, not PSLVERR", describe(first)));
    end

    // Back-to-back read while the core is in reset
    if (kind == CORE_RESET_READ || kind == CORE_RESET_WRITE) begin
      if (first.ended) begin
        apb_setup(1'b0, ADDRESS_STATUS, 32'd0);
        apb_complete(second);
        if (!second.ended)
          fault($sformatf("back-to-back read: %s", describe(second)));
        else if (split && (second.error !== 1'b1 || second.data !== 32'd0))
          fault($sformatf("back-to-back read in reset: %s, not PSLVERR and prdata 0", describe(second)));
        else if (!split && (second.error !== 1'b0 || second.data !== status_running))
          fault($sformatf("back-to-back read without a split: %s", describe(second)));
      end
    end
    apb_idle();

    // After the resets
    wait_post_reads();
    watching     = 1'b0;
    watch_pready = 1'b1;

    expect_okay("SCRIPT_START read after the reset", 1'b0, ADDRESS_SCRIPT_START, 32'd0, okay, value);
    if (okay) case (kind)
      CORE_RESET_READ, CORE_RESET_WRITE, CORE_RESET_COMMIT: begin
        if (value !== 32'd0)
          fault($sformatf("SCRIPT_START reads %h after the core reset, not 0", value));
      end
      PCLK_RESET_WRITE: begin
        if (value !== 32'd0 && value !== START_WRITE)
          fault($sformatf("SCRIPT_START reads %h, neither 0 nor %h", value, START_WRITE));
        if (!split && value !== START_WRITE)
          fault($sformatf("SCRIPT_START reads %h without a split", value));
      end
      default: begin
        if (value !== 32'd0)
          fault($sformatf("SCRIPT_START reads %h, not 0", value));
      end
    endcase

    expect_okay("STATUS read after the reset", 1'b0, ADDRESS_STATUS, 32'd0, okay, value);
    if (!okay)
      ;
    else if (kind == CORE_RESET_READ || kind == CORE_RESET_WRITE) begin
      if (!split)
        status_after_reset = value;
      else if (value !== status_after_reset)
        fault($sformatf("STATUS reads %h after the core reset, not %h", value, status_after_reset));
    end else if (value[5] !== 1'b0) begin
      fault($sformatf("STATUS reads %h: the script runs", value));
    end

    if (kind == PCLK_RESET_WRITE || kind == PCLK_RESET_COMMIT) begin
      expect_okay("CTRL read after the reset", 1'b0, ADDRESS_CTRL, 32'd0, okay, value);
      if (okay && value !== 32'd0)
        fault($sformatf("CTRL reads %h, not 0", value));
    end

    // Commands the core took after the split
    if (kind == CORE_RESET_READ || kind == CORE_RESET_WRITE) begin
      if (accepts.size() != 0)
        fault($sformatf("the core took %0d commands after its reset, the first to address %h",
                        accepts.size(), {accepts[0].address, 2'b00}));
    end
    if (kind == PCLK_RESET_WRITE || kind == PCLK_RESET_COMMIT) begin
      command_t wanted;
      wanted = intended(kind);
      if (accepts.size() > 1)
        fault($sformatf("the core took %0d commands after the split", accepts.size()));
      foreach (accepts[index])
        if (accepts[index].address !== wanted.address || accepts[index].write !== wanted.write ||
            accepts[index].wdata !== wanted.wdata || (commit && accepts[index].staging !== wanted.staging))
          fault($sformatf("the core took address %h, write %b, data %h, staging %h instead of address %h, data %h",
                          {accepts[index].address, 2'b00}, accepts[index].write, accepts[index].wdata,
                          accepts[index].staging, {wanted.address, 2'b00}, wanted.wdata));
      if (script_starts != 0)
        fault("the script was started");
      if (counter_clears != 0)
        fault("the counters were cleared");
    end
  endtask

endmodule

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

module reset_split_tb;
  import reset_split_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and copies
  // --------------------------------------------------------------------------

  logic       core_clk = 1'b0;
  logic       pclk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.13 * (lane + 1));
      forever #0.4997 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // EARLY sees each reset just before the split edge, LATE just after it
  logic early_core_rst_n = 1'b0;
  logic late_core_rst_n  = 1'b0;
  logic early_presetn    = 1'b0;
  logic late_presetn     = 1'b0;

  reset_split_copy early (
    .pclk       (pclk),
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .core_rst_n (early_core_rst_n),
    .presetn    (early_presetn)
  );

  reset_split_copy late (
    .pclk       (pclk),
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .core_rst_n (late_core_rst_n),
    .presetn    (late_presetn)
  );

  // --------------------------------------------------------------------------
  // Flop register for the mixes
  // --------------------------------------------------------------------------

  string        flop_name  [MAX_FLOPS];
  int           flop_list  [MAX_FLOPS];
  bit           flop_main  [MAX_FLOPS];
  int           flop_width [MAX_FLOPS];
  logic [127:0] mix_mask   [MAX_FLOPS];
  logic [127:0] early_value[MAX_FLOPS];
  logic [127:0] late_value [MAX_FLOPS];
  logic [127:0] mixed_value[MAX_FLOPS];
  int           mix_list = -1;
  bit           mix_force;
  event         mix_start;
  event         mix_end;

  function automatic void register_flop(int list, int index, bit main, int width, string name);
    if (flop_name[index] != "")
      $fatal(1, "reset_split: flop index %0d given twice (%s, %s)", index, flop_name[index], name);
    flop_name[index]  = name;
    flop_list[index]  = list;
    flop_main[index]  = main;
    flop_width[index] = width;
  endfunction

  // LATE's flop takes EARLY's value in the bits of its mask, until its
  // next clock edge. Without mix_force the values are only recorded.
`define SPLIT_MIX(LIST, INDEX, MAIN, WIDTH, PATH, CAST) \
  logic [WIDTH-1:0] split_value_``INDEX; \
  initial register_flop(LIST, INDEX, MAIN, WIDTH, `"PATH`"); \
  always @(mix_start) begin \
    if (mix_list == LIST) begin \
      early_value[INDEX] = 128'(early.dut.PATH); \
      late_value[INDEX]  = 128'(late.dut.PATH); \
      split_value_``INDEX = (WIDTH'(late.dut.PATH) & ~WIDTH'(mix_mask[INDEX])) | \
                            (WIDTH'(early.dut.PATH) & WIDTH'(mix_mask[INDEX])); \
      mixed_value[INDEX] = 128'(split_value_``INDEX); \
      if (mix_force) \
        force late.dut.PATH = CAST(split_value_``INDEX); \
    end \
  end \
  always @(mix_end) begin \
    if (mix_list == LIST && mix_force) \
      release late.dut.PATH; \
  end

`define SPLIT_FLOP(LIST, INDEX, MAIN, WIDTH, PATH) `SPLIT_MIX(LIST, INDEX, MAIN, WIDTH, PATH, )
`define SPLIT_ENUM(LIST, INDEX, MAIN, WIDTH, PATH) `SPLIT_MIX(LIST, INDEX, MAIN, WIDTH, PATH, type(late.dut.PATH)')

  // --------------------------------------------------------------------------
  // Mixed flops
  // --------------------------------------------------------------------------

  // SPLIT_FLOP(list, index, main, width, path below the port). Every bit
  // of a main flop is enumerated, a wide flop takes random bits. Indices
  // are unique and below MAX_FLOPS; enumerated types use SPLIT_ENUM.

  // Bridge decision in pclk. The synchronizer flops hold the sampled
  // presetn and core-reset indication that every flop of the decision reads.
  // pready, pslverr and prdata are decoded from these flops and are not
  // forced, because a forced net reverts at its release before any edge.
  `SPLIT_ENUM(LIST_BRIDGE, 0, 1, 2, u_apb_regs.u_apb_slave.state)
  `SPLIT_FLOP(LIST_BRIDGE, 1, 1, 1, u_apb_regs.u_apb_slave.request)
  `SPLIT_FLOP(LIST_BRIDGE, 2, 1, 1, u_apb_regs.u_apb_slave.response_ready)
  `SPLIT_FLOP(LIST_BRIDGE, 3, 1, 1, u_apb_regs.u_apb_slave.response_error)
  `SPLIT_FLOP(LIST_BRIDGE, 4, 1, 1, u_apb_regs.u_apb_slave.core_response)
  `SPLIT_FLOP(LIST_BRIDGE, 5, 1, 1, u_apb_regs.u_apb_slave.command_write)
  `SPLIT_FLOP(LIST_BRIDGE, 6, 1, 1, u_apb_regs.u_apb_slave.after_reset)
  `SPLIT_FLOP(LIST_BRIDGE, 7, 1, 1, u_core_active_sync.u_stage1.IQN)
  `SPLIT_FLOP(LIST_BRIDGE, 8, 1, 1, u_pclk_reset_sync.u_stage1.IQN)
  `SPLIT_FLOP(LIST_BRIDGE, 9, 0, 32, u_apb_regs.u_apb_slave.response_data)
  `SPLIT_FLOP(LIST_BRIDGE, 10, 0, 11, u_apb_regs.u_apb_slave.command_address)
  `SPLIT_FLOP(LIST_BRIDGE, 11, 0, 32, u_apb_regs.u_apb_slave.command_wdata)
  `SPLIT_FLOP(LIST_BRIDGE, 12, 0, 96, u_apb_regs.u_apb_slave.staging)

  // Script memory port in core_clk: the register-port access, the fetch
  // that it yields to, the core side's entry sequence and the write data
  // held in the core registers
  `SPLIT_FLOP(LIST_MEMORY_PORT, 32, 1, 1, u_script_seq.memory_enable_low)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 33, 1, 1, u_script_seq.memory_enable_high)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 34, 1, 1, u_script_seq.memory_write)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 35, 1, 1, u_script_seq.request_entry)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 36, 1, 1, u_script_seq.entry_busy)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 37, 1, 1, u_script_seq.entry_done)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 38, 1, 1, u_script_seq.request_fetch)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 39, 1, 1, u_script_seq.fetch_pending)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 40, 1, 1, u_apb_regs.u_apb_core_regs.entry_write)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 41, 1, 1, u_apb_regs.u_apb_core_regs.entry_read)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 42, 1, 1, u_apb_regs.u_apb_core_regs.acknowledge)
  `SPLIT_ENUM(LIST_MEMORY_PORT, 43, 1, 2, u_apb_regs.u_apb_core_regs.state)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 44, 0, 8, u_script_seq.memory_address)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 45, 0, 8, u_script_seq.fetch_address)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 46, 0, 11, u_apb_regs.u_apb_core_regs.command_address)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 47, 0, 32, u_apb_regs.u_apb_core_regs.command_wdata)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 48, 0, 96, u_apb_regs.u_apb_core_regs.command_staging)
  `SPLIT_FLOP(LIST_MEMORY_PORT, 49, 0, 32, u_apb_regs.u_apb_core_regs.read_data)

  // --------------------------------------------------------------------------
  // Masks
  // --------------------------------------------------------------------------

  logic [63:0] random_state;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int main_bits(int list);
    int count = 0;
    for (int index = 0; index < MAX_FLOPS; index++)
      if (flop_name[index] != "" && flop_list[index] == list && flop_main[index])
        count += flop_width[index];
    return count;
  endfunction

  // Bits of the main flops follow the subset, in list order. The wide
  // flops take every bit from LATE (wide 0), every bit from EARLY (wide 1)
  // or random bits.
  function automatic void set_masks(int list, int subset, int wide);
    int position = 0;
    for (int index = 0; index < MAX_FLOPS; index++) begin
      mix_mask[index] = '0;
      if (flop_name[index] == "" || flop_list[index] != list)
        continue;
      if (flop_main[index]) begin
        for (int bit_index = 0; bit_index < flop_width[index]; bit_index++)
          mix_mask[index][bit_index] = subset[position++];
      end else begin
        if (wide == 0) begin
          mix_mask[index] = '0;
        end else if (wide == 1) begin
          mix_mask[index] = '1;
        end else begin
          mix_mask[index][127:64] = random_word();
          mix_mask[index][63:0]   = random_word();
        end
      end
    end
  endfunction

  // Main bits, in subset order, in which the copies differ at the split
  function automatic int differing_main(int list);
    int position = 0;
    int differ = 0;
    for (int index = 0; index < MAX_FLOPS; index++) begin
      if (flop_name[index] == "" || flop_list[index] != list || !flop_main[index])
        continue;
      for (int bit_index = 0; bit_index < flop_width[index]; bit_index++) begin
        if (early_value[index][bit_index] !== late_value[index][bit_index])
          differ |= 1 << position;
        position++;
      end
    end
    return differ;
  endfunction

  function automatic bit wide_differ(int list);
    for (int index = 0; index < MAX_FLOPS; index++) begin
      logic [127:0] width_mask;
      if (flop_name[index] == "" || flop_list[index] != list || flop_main[index])
        continue;
      width_mask = (128'd1 << flop_width[index]) - 128'd1;
      if (((early_value[index] ^ late_value[index]) & width_mask) !== '0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A cell's state bit is named by the instance around the cell
  function automatic string short_name(string name);
    int start = 0;
    int previous[2] = '{0, 0};
    for (int position = 0; position < name.len(); position++)
      if (name[position] == ".") begin
        previous[1] = previous[0];
        previous[0] = start;
        start = position + 1;
      end
    if (name.substr(start, name.len() - 1) == "IQN")
      return name.substr(previous[1], previous[0] - 2);
    return name.substr(start, name.len() - 1);
  endfunction

  // Main flops as mixed, then the wide flops whose copies differ
  function automatic string mix_text(int list, output string signature);
    string taken = "";
    string text = "";
    signature = "";
    for (int index = 0; index < MAX_FLOPS; index++) begin
      logic [127:0] width_mask;
      if (flop_name[index] == "" || flop_list[index] != list)
        continue;
      width_mask = (128'd1 << flop_width[index]) - 128'd1;
      if (flop_main[index]) begin
        for (int bit_index = 0; bit_index < flop_width[index]; bit_index++)
          if (mix_mask[index][bit_index] && early_value[index][bit_index] !== late_value[index][bit_index])
            taken = {taken, " ", short_name(flop_name[index]),
                     flop_width[index] > 1 ? $sformatf("[%0d]", bit_index) : ""};
        signature = {signature, $sformatf(" %s=%0h", short_name(flop_name[index]), mixed_value[index] & width_mask)};
      end else if (((early_value[index] ^ late_value[index]) & width_mask) !== '0) begin
        text = {text, $sformatf(" %s=%0h/%0h/%0h", short_name(flop_name[index]), early_value[index] & width_mask,
                                late_value[index] & width_mask, mixed_value[index] & width_mask)};
      end
    end
    if (taken == "")
      taken = " none";
    if (text == "")
      text = " equal";
    return $sformatf("main bits from EARLY:%s; mixed%s; wide EARLY/LATE/mixed:%s", taken, signature, text);
  endfunction

  // --------------------------------------------------------------------------
  // Case runner
  // --------------------------------------------------------------------------

  logic [127:0] golden [256];

  initial
    for (int entry = 0; entry < 256; entry++)
      golden[entry] = golden_entry(entry);

  task automatic full_reset();
    early_core_rst_n = 1'b0;
    late_core_rst_n  = 1'b0;
    early_presetn    = 1'b0;
    late_presetn     = 1'b0;
    early.clear();
    late.clear();
    early.psel      = 1'b0;
    late.psel       = 1'b0;
    early.penable   = 1'b0;
    late.penable    = 1'b0;
    for (int entry = 0; entry < 256; entry++) begin
      early.load_entry(entry, golden[entry]);
      late.load_entry(entry, golden[entry]);
    end
    #(3 * PCLK_PERIOD + 0.2);
    early_core_rst_n = 1'b1;
    late_core_rst_n  = 1'b1;
    early_presetn    = 1'b1;
    late_presetn     = 1'b1;
    repeat (5) @(posedge pclk);
  endtask

  // Each entry old, or new where the commit addressed it
  function automatic string memory_faults(int copy, bit commit_allowed);
    string text = "";
    int    bad = 0;
    for (int entry = 0; entry < 256; entry++) begin
      logic [127:0] value;
      value = copy == 0 ? early.entry_value(entry) : late.entry_value(entry);
      if (value === golden[entry])
        continue;
      if (commit_allowed && entry == COMMIT_ENTRY && value === commit_entry())
        continue;
      if (bad++ < 2)
        text = joined(text, $sformatf("entry %02h holds %h", entry, value));
    end
    if (bad > 2)
      text = {text, $sformatf("; %0d entries changed", bad)};
    return text;
  endfunction

  realtime split_time;

  // edge_index counts pclk edges from the setup edge, or for the commit
  // under a core reset core_clk edges from the first after it. Without mix
  // each copy runs alone, and the values at the split are recorded.
  task automatic run_split(input case_kind_t kind, input bit split, input int edge_index, input bit mix,
                           input bit either_outcome, output string early_faults, output string late_faults);
    bit core_reset;
    bit commit;

    core_reset = (kind != PCLK_RESET_WRITE && kind != PCLK_RESET_COMMIT);
    commit     = (kind == PCLK_RESET_COMMIT || kind == CORE_RESET_COMMIT);
    full_reset();

    fork
      early.run_case(kind, split, either_outcome);
      late.run_case(kind, split, either_outcome);
      begin
        realtime setup;
        wait (early.setup_edge != 0);
        setup = early.setup_edge;
        if (!split)
          split_time = setup + 20 * PCLK_PERIOD;
        else if (kind == CORE_RESET_COMMIT)
          split_time = setup + CORE_PERIOD / 2 + edge_index * CORE_PERIOD;
        else
          split_time = setup + edge_index * PCLK_PERIOD;
        #(split_time - $realtime - RESET_SKEW);

        // Resets either side of the split edge
        if (core_reset)
          early_core_rst_n = 1'b0;
        else
          early_presetn = 1'b0;
        if (split)
          #(2 * RESET_SKEW);
        if (core_reset)
          late_core_rst_n = 1'b0;
        else
          late_presetn = 1'b0;
        #(RESET_SKEW);
        early.watching = 1'b1;
        late.watching  = 1'b1;

        // Mix, and release before the next edge of either clock
        if (split) begin
          mix_list  = (kind == CORE_RESET_COMMIT) ? LIST_MEMORY_PORT : LIST_BRIDGE;
          mix_force = mix;
          -> mix_start;
        end
        #(RESET_SKEW);
        if (split)
          -> mix_end;
        if (!core_reset) begin
          early.abandon();
          late.abandon();
        end

        // Release
        if (core_reset) begin
          #(split_time + 10 * PCLK_PERIOD + 2.2 - $realtime);
          early_core_rst_n = 1'b1;
          late_core_rst_n  = 1'b1;
        end else begin
          #(split_time + 4 * PCLK_PERIOD + 5.2 - $realtime);
          early_presetn   = 1'b1;
          late_presetn    = 1'b1;
          early.abandoned = 1'b0;
          late.abandoned  = 1'b0;
        end
        early.post_reads_at = $realtime + 8 * PCLK_PERIOD;
        late.post_reads_at  = $realtime + 8 * PCLK_PERIOD;
      end
    join

    mix_list  = -1;
    mix_force = 1'b0;
    early_faults = early.faults;
    late_faults  = late.faults;
    if (!split && commit && early.entry_value(COMMIT_ENTRY) !== commit_entry())
      early_faults = joined(early_faults, "the commit did not write its entry");
    if (kind == PCLK_RESET_WRITE || commit) begin
      early_faults = joined(early_faults, memory_faults(0, commit));
      late_faults  = joined(late_faults, memory_faults(1, commit));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int printed_failures = 4;
  int seed = 1;
  int seeds = 8;
  int runs = 0;
  int failures = 0;
  int sanity_runs = 0;
  int sanity_failures = 0;
  int bench_errors = 0;
  string summary[$];

  initial begin
    static case_kind_t kinds[5] = '{CORE_RESET_READ, CORE_RESET_WRITE, PCLK_RESET_WRITE, PCLK_RESET_COMMIT,
                             CORE_RESET_COMMIT};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("print_failures=%d", printed_failures));
    #0.1;
    $display("reset_split: bridge list %0d main bits, memory port list %0d main bits, seeds %0d from %0d",
             main_bits(LIST_BRIDGE), main_bits(LIST_MEMORY_PORT), seeds, seed);

    foreach (kinds[kind_index]) begin
      case_kind_t kind;
      string      early_faults;
      string      late_faults;
      int         list;
      int         edges;
      int         response_index;
      int         write_edges;

      kind = kinds[kind_index];
      list = (kind == CORE_RESET_COMMIT) ? LIST_MEMORY_PORT : LIST_BRIDGE;

      // Run without a split, which gives the response edge and, for a
      // commit, the core_clk edge that writes the entry
      run_split(kind, 1'b0, 0, 1'b0, 1'b0, early_faults, late_faults);
      response_index = early.response_edges - 1;
      write_edges    = 0;
      foreach (early.memory_writes[index])
        if (early.memory_writes[index].address == COMMIT_ENTRY && early.memory_writes[index].at > early.setup_edge)
          write_edges = int'((early.memory_writes[index].at - early.setup_edge - CORE_PERIOD / 2) / CORE_PERIOD) + 1;
      if (early_faults != "" || late_faults != "" || early.response_edges != late.response_edges) begin
        bench_errors++;
        $display("ERROR %s without a split: EARLY: %s; LATE: %s", kind_name(kind), early_faults, late_faults);
      end
      edges = (kind == CORE_RESET_COMMIT) ? write_edges : response_index + 1;
      if (edges <= 0) begin
        bench_errors++;
        $display("ERROR %s: no split edge found", kind_name(kind));
      end
      $display("reset_split: %s ends %0d edges after its setup edge%s; %0d split edges",
               kind_name(kind), early.response_edges,
               kind == CORE_RESET_READ ? $sformatf(", STATUS %h, %h after a core reset",
                                                   early.status_running, early.status_after_reset) : "",
               edges);

      for (int edge_index = 0; edge_index < edges; edge_index++) begin
        int  case_failures;
        int  case_runs;
        int  differ;
        int  wide_count;
        bit  either;
        int  signature_count[string];
        case_failures = 0;
        case_runs     = 0;
        signature_count.delete();
        either = (kind != CORE_RESET_COMMIT) && (edge_index > response_index - EITHER_OUTCOME_EDGES);

        // Each copy alone
        run_split(kind, 1'b1, edge_index, 1'b0, either, early_faults, late_faults);
        sanity_runs += 2;
        if (early_faults != "") begin
          sanity_failures++;
          $display("FAIL sanity %s edge %0d, EARLY alone: %s", kind_name(kind), edge_index, early_faults);
        end
        if (late_faults != "") begin
          sanity_failures++;
          $display("FAIL sanity %s edge %0d, LATE alone: %s", kind_name(kind), edge_index, late_faults);
        end

        // A main bit in which the copies agree mixes to the same value, so
        // only the subsets of the differing bits are run. With the wide
        // flops equal as well, one set of wide masks covers every mask.
        differ     = differing_main(list);
        wide_count = wide_differ(list) ? 2 + seeds : 1;
        for (int wide = 0; wide < wide_count; wide++) begin
          int    subset;
          string wide_text;
          if (wide == 0)
            wide_text = "wide from LATE";
          else if (wide == 1)
            wide_text = "wide from EARLY";
          else
            wide_text = $sformatf("seed %0d", seed + wide - 2);
          random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed + wide) << 17) ^ 64'(kind_index * 1000 + edge_index);
          subset = 0;
          do begin
            string text;
            string signature;
            set_masks(list, subset, wide);
            run_split(kind, 1'b1, edge_index, 1'b1, either, early_faults, late_faults);
            runs++;
            case_runs++;
            if (late_faults != "") begin
              failures++;
              case_failures++;
              text = mix_text(list, signature);
              if (signature_count.exists(signature))
                signature_count[signature]++;
              else
                signature_count[signature] = 1;
              if (case_failures <= printed_failures)
                $display("FAIL %s edge %0d %s subset %0h: %s: %s", kind_name(kind), edge_index,
                         wide_text, subset, text, late_faults);
            end
            subset = (subset - differ) & differ;
          end while (subset != 0);
        end

        summary.push_back($sformatf("%s edge %0d (%0d main bits differ, %0d wide mask sets): %0d of %0d mixes fail",
                                    kind_name(kind), edge_index, $countones(differ), wide_count,
                                    case_failures, case_runs));
        foreach (signature_count[signature])
          summary.push_back($sformatf("  %0d failing with%s", signature_count[signature], signature));
      end
    end

    foreach (summary[index])
      $display("reset_split: %s", summary[index]);
    if (failures == 0 && sanity_failures == 0 && bench_errors == 0 && runs > 0)
      $display("RESET SPLIT PASS: %0d mixes and %0d runs of one copy alone passed", runs, sanity_runs);
    else
      $display("RESET SPLIT FAIL: %0d of %0d mixes failed, %0d of %0d runs of one copy alone failed, %0d bench errors",
               failures, runs, sanity_failures, sanity_runs, bench_errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("RESET SPLIT FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
