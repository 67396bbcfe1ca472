// ================================================================
//  nefta_pcu_tb.sv  Self-checking top-level testbench
// ================================================================

`timescale 1ns/1ps

module nefta_pcu_tb;

  import nefta_bench_pkg::*;

  // ==============================================================
  //  Run options
  // ==============================================================

  string       test_name;
  string       case_folder;
  int          mismatch_limit;
  int          gap_percent;
  int          backpressure_percent;
  int          seed;
  bit          edge_stalls;
  bit          fabric_first;
  real         pclk_period;
  bit          sink_always_ready;

  localparam real HCLK_PERIOD      = 20.0;
  localparam int  WATCHDOG_CYCLES  = 20000;
  localparam real TIME_LIMIT_NS    = 20_000_000.0;

  // Every process that needs an option at time zero reads them itself
  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("mismatches=%d", mismatch_limit))
      mismatch_limit = 10;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("backpressure=%d", backpressure_percent))
      backpressure_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", pclk_period))
      pclk_period = 7.27;
    edge_stalls       = $test$plusargs("edge_stalls");
    fabric_first      = $test$plusargs("fabric_first");
    sink_always_ready = (backpressure_percent == 0) && !edge_stalls;
  endfunction

  // ==============================================================
  //  Clocks and sample strobes
  // ==============================================================

  // Stimulus changes on falling edges and is sampled 100 ps before each rising
  // edge, because the simulator gives no reliable order between processes that
  // share a time step. At 7.27 ns every pclk event lands on a multiple of 5 ps
  // and every hclk event 1 ps past one, so the two domains never meet either.

  logic pclk        = 1'b0;
  logic hclk        = 1'b0;
  logic pclk_sample = 1'b0;
  logic hclk_sample = 1'b0;

  initial begin
    read_options();
    forever begin
      #(pclk_period / 2.0) pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
    end
  end

  always @(negedge pclk) begin
    #(pclk_period / 2.0 - 0.1) pclk_sample = 1'b1;
    #0.05 pclk_sample = 1'b0;
  end

  initial begin
    real phase;
    read_options();
    phase = 2.001 + 0.005 * (((seed * 613) % 3000 + 3000) % 3000);
    #(phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  always @(negedge hclk) begin
    #(HCLK_PERIOD / 2.0 - 0.1) hclk_sample = 1'b1;
    #0.05 hclk_sample = 1'b0;
  end

  // ==============================================================
  //  Design under test
  // ==============================================================

  logic         prst_n;
  logic         hresetn;

  logic         pix_in_valid;
  logic         pix_in_ready;
  logic         pix_in_de;
  logic         pix_in_hsync;
  logic         pix_in_vsync;
  logic [29:0]  pix_in_data0;
  logic [29:0]  pix_in_data1;
  logic [11:0]  bl_in0;
  logic [11:0]  bl_in1;

  logic         pix_out_valid;
  logic         pix_out_ready;
  logic         pix_out_de;
  logic         pix_out_hsync;
  logic         pix_out_vsync;
  logic [29:0]  pix_out_data0;
  logic [29:0]  pix_out_data1;

  logic [143:0] fb_in;
  logic [143:0] fb_out;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Single slave, so its own ready closes the bus
  assign ahb_hready = ahb_hreadyout;

  nefta_pcu dut (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_de     (pix_in_de),
    .pix_in_hsync  (pix_in_hsync),
    .pix_in_vsync  (pix_in_vsync),
    .pix_in_data0  (pix_in_data0),
    .pix_in_data1  (pix_in_data1),
    .bl_in0        (bl_in0),
    .bl_in1        (bl_in1),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_de    (pix_out_de),
    .pix_out_hsync (pix_out_hsync),
    .pix_out_vsync (pix_out_vsync),
    .pix_out_data0 (pix_out_data0),
    .pix_out_data1 (pix_out_data1),
    .fb_in         (fb_in),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .fb_out        (fb_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==============================================================
  //  Port checks
  // ==============================================================

  logic checks_enabled = 1'b0;
  int   checker_errors;

  nefta_port_checker u_checker (
    .pclk_sample    (pclk_sample),
    .hclk_sample    (hclk_sample),
    .checks_enabled (checks_enabled),
    .prst_n         (prst_n),
    .hresetn        (hresetn),
    .pix_in_ready   (pix_in_ready),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_de     (pix_out_de),
    .pix_out_hsync  (pix_out_hsync),
    .pix_out_vsync  (pix_out_vsync),
    .pix_out_data0  (pix_out_data0),
    .pix_out_data1  (pix_out_data1),
    .fb_in          (fb_in),
    .fb_out         (fb_out),
    .test_mode      (test_mode),
    .scan_out       (scan_out),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .errors         (checker_errors)
  );

  // ==============================================================
  //  Reporting
  // ==============================================================

  int errors   = 0;
  int reported = 0;

  function automatic void fail(string message);
    errors++;
    if (reported < 40 + mismatch_limit) begin
      reported++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // The run only ends with the time step, so the caller is held here to keep
  // it from going on with a case it could not read
  task automatic abort(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
    wait (1'b0);
  endtask

  // ==============================================================
  //  Random numbers
  // ==============================================================

  int unsigned source_state;
  int unsigned sink_state;
  int unsigned noise_state;

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (xorshift(state) % 100) < percent;
  endfunction

  // ==============================================================
  //  Watchdog and time limit
  // ==============================================================

  int stuck_cycles = 0;

  function automatic void progress();
    stuck_cycles = 0;
  endfunction

  always @(posedge pclk_sample) begin
    stuck_cycles = stuck_cycles + 1;
    if (stuck_cycles > WATCHDOG_CYCLES)
      abort($sformatf("watchdog, no progress for %0d pclk cycles (%s)",
                      WATCHDOG_CYCLES, player_state));
  end

  initial begin
    #(TIME_LIMIT_NS);
    abort($sformatf("time limit of %0.0f ns reached (%s)", TIME_LIMIT_NS, player_state));
  end

  // ==============================================================
  //  Beat list and scoreboard
  // ==============================================================

  beat_t beats [$];
  int    stall_length [$];
  bit    stall_done   [$];

  int    in_flight      [$];
  int    accept_cycles  [$];
  bit    head_presented = 1'b0;

  int    offered_index  = -1;
  int    cycle          = 0;
  int    accepted       = 0;
  int    delivered      = 0;
  int    compared       = 0;
  int    lost           = 0;
  int    mismatches     = 0;
  int    window_first   = -1;
  int    window_last    = -1;
  int    window_start   = -1;
  int    window_end     = -1;
  int    latency_min    = 1 << 30;
  int    latency_max    = -1;
  int    pixel_resets   = 0;

  string player_state   = "power-up";

  function automatic string beat_text(logic [2:0] control, logic [29:0] data0, logic [29:0] data1);
    return $sformatf("%h %h %h", control, {2'b00, data0}, {2'b00, data1});
  endfunction

  always @(posedge pclk_sample) begin
    cycle = cycle + 1;

    if (prst_n) begin

      // Input transfer
      if (pix_in_valid && pix_in_ready) begin
        if (offered_index < 0 || offered_index >= beats.size())
          fail("beat accepted while the source offered none");
        else begin
          in_flight.push_back(offered_index);
          accept_cycles.push_back(cycle);
        end
        accepted = accepted + 1;
        if (offered_index == window_first)
          window_start = cycle;
        if (offered_index == window_last)
          window_end = cycle;
        progress();
      end

      // Output presentation and transfer
      if (pix_out_valid) begin
        if (in_flight.size() == 0)
          fail("pix_out_valid high with no beat in flight");
        else begin
          if (!head_presented) begin
            int latency;
            latency = cycle - accept_cycles[0];
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
            if (sink_always_ready ? latency != LATENCY : latency < LATENCY)
              fail($sformatf("beat %0d presented %0d cycles after acceptance, expected %0d",
                             in_flight[0], latency, LATENCY));
            head_presented = 1'b1;
          end
          if (pix_out_ready) begin
            compare_beat(in_flight[0]);
            void'(in_flight.pop_front());
            void'(accept_cycles.pop_front());
            head_presented = 1'b0;
            delivered = delivered + 1;
            progress();
          end
        end
      end
    end
  end

  function automatic void compare_beat(int index);
    beat_t      expected;
    logic [2:0] control;
    bit         match;

    expected = beats[index];
    control  = {pix_out_vsync, pix_out_hsync, pix_out_de};
    match    = (control == expected.expected_control);
    if (!expected.open)
      match = match && pix_out_data0 == expected.expected_data0
                    && pix_out_data1 == expected.expected_data1;
    compared = compared + 1;
    if (!match) begin
      string where;
      mismatches = mismatches + 1;
      where = $sformatf("case %s beat %0d", test_name, index);
      if (expected.source_line > 0)
        where = {where, $sformatf(" (stim line %0d)", expected.source_line)};
      if (expected.open)
        where = {where, " open"};
      if (mismatches <= mismatch_limit)
        fail($sformatf("%s: expected %s, got %s", where,
                       beat_text(expected.expected_control, expected.expected_data0, expected.expected_data1),
                       beat_text(control, pix_out_data0, pix_out_data1)));
      else
        errors = errors + 1;
    end
  endfunction

  // Beats accepted and not yet delivered are lost at a pixel reset
  function automatic void drop_in_flight();
    lost = lost + in_flight.size();
    in_flight.delete();
    accept_cycles.delete();
    head_presented = 1'b0;
  endfunction

  // ==============================================================
  //  Pixel sink
  // ==============================================================

  int stall_remaining = 0;

  always @(negedge pclk) begin
    int head;

    head = (in_flight.size() > 0) ? in_flight[0] : -1;
    if (stall_remaining > 0) begin
      stall_remaining = stall_remaining - 1;
      pix_out_ready   = 1'b0;
    end
    else if (edge_stalls && head >= 0 && head < stall_length.size()
             && stall_length[head] > 0 && !stall_done[head]) begin
      stall_done[head] = 1'b1;
      stall_remaining  = stall_length[head] - 1;
      pix_out_ready    = 1'b0;
    end
    else
      pix_out_ready = !chance(sink_state, backpressure_percent);
  end

  // Stalls at the first and last active beat of every line, and at a random
  // beat up to nine ahead of each, so that the edge beat is caught in every
  // stage between K2 and the output buffer while the pipeline stands.
  task automatic mark_edge_stalls();
    int count;

    count = beats.size();
    stall_length = {};
    stall_done   = {};
    for (int index = 0; index < count; index++) begin
      stall_length.push_back(0);
      stall_done.push_back(1'b0);
    end
    for (int index = 0; index < count; index++) begin
      bit active;
      bit first;
      bit last;
      active = beats[index].control[0];
      first  = active && (index == 0 || !beats[index - 1].control[0]);
      last   = active && (index == count - 1 || !beats[index + 1].control[0]);
      if (first || last) begin
        int ahead;
        stall_length[index] = 1 + xorshift(sink_state) % 4;
        ahead = index - 1 - int'(xorshift(sink_state) % 9);
        if (ahead >= 0 && stall_length[ahead] == 0)
          stall_length[ahead] = 1 + xorshift(sink_state) % 3;
      end
    end
  endtask

  // ==============================================================
  //  Frame bus and scan inputs
  // ==============================================================

  always @(negedge pclk) begin
    fb_in   = {xorshift(noise_state), xorshift(noise_state), xorshift(noise_state),
               xorshift(noise_state), xorshift(noise_state)};
    scan_in = xorshift(noise_state);
  end

  // ==============================================================
  //  Pixel source
  // ==============================================================

  // Inputs carry noise while pix_in_valid is low, so a design that samples
  // them outside a transfer changes its output.
  task automatic drive_idle();
    pix_in_valid = 1'b0;
    pix_in_de    = xorshift(source_state);
    pix_in_hsync = xorshift(source_state);
    pix_in_vsync = xorshift(source_state);
    pix_in_data0 = xorshift(source_state);
    pix_in_data1 = xorshift(source_state);
    bl_in0       = xorshift(source_state);
    bl_in1       = xorshift(source_state);
  endtask

  // Called on a falling edge; returns on the falling edge after acceptance,
  // with the port idle unless the caller offers the next beat at once
  task automatic offer_beat(int index, bit no_gap);
    if (!no_gap)
      while (chance(source_state, gap_percent)) begin
        drive_idle();
        @(negedge pclk);
      end

    pix_in_valid  = 1'b1;
    pix_in_vsync  = beats[index].control[2];
    pix_in_hsync  = beats[index].control[1];
    pix_in_de     = beats[index].control[0];
    pix_in_data0  = beats[index].data0;
    pix_in_data1  = beats[index].data1;
    bl_in0        = beats[index].backlight0;
    bl_in1        = beats[index].backlight1;
    offered_index = index;

    forever begin
      @(posedge pclk_sample);
      if (pix_in_ready)
        break;
    end
    @(negedge pclk);
    drive_idle();
  endtask

  task automatic idle_cycles(int count);
    drive_idle();
    repeat (count) begin
      @(negedge pclk);
      progress();
    end
  endtask

  task automatic wait_delivered();
    drive_idle();
    while (in_flight.size() != 0)
      @(negedge pclk);
  endtask

  task automatic wait_pixel_ready();
    forever begin
      @(posedge pclk_sample);
      if (prst_n && pix_in_ready)
        break;
    end
    @(negedge pclk);
  endtask

  // Asserted on a falling edge of pclk and released n ns later
  task automatic pixel_reset(int length_ns);
    drive_idle();
    prst_n = 1'b0;
    pixel_resets = pixel_resets + 1;
    drop_in_flight();
    #(length_ns * 1.0);
    prst_n = 1'b1;
    @(negedge pclk);
  endtask

  // ==============================================================
  //  AHB-Lite master
  // ==============================================================

  transfer_t   ahb_queue [$];
  transfer_t   address_slot;
  transfer_t   data_slot;
  transfer_t   finished_slot;
  bit          address_valid   = 1'b0;
  bit          data_valid      = 1'b0;
  bit          finished_valid  = 1'b0;
  bit          finished_error;
  logic [31:0] finished_data;
  bit          error_first     = 1'b0;

  int          next_sequence   = 0;
  int          completed       = 0;
  int          background_open = 0;
  int          abandon_before  = 0;
  int          reset_request   = 0;
  int          reset_cycles    = 0;
  bit          reset_active    = 1'b0;

  logic [31:0] result_data  [int];
  bit          result_error [int];
  realtime     result_time  [int];

  function automatic transfer_t make_transfer(logic [1:0] trans, logic select, logic [11:0] address,
                                              logic write, logic [2:0] size, logic [31:0] write_data,
                                              response_t expected, logic [31:0] read_data,
                                              logic [31:0] read_mask);
    transfer_t transfer;
    transfer.trans        = trans;
    transfer.select       = select;
    transfer.address      = address;
    transfer.write        = write;
    transfer.size         = size;
    transfer.write_data   = write_data;
    transfer.expected     = expected;
    transfer.read_data    = read_data;
    transfer.read_mask    = read_mask;
    transfer.background   = 1'b0;
    transfer.source_line  = 0;
    transfer.serial     = 0;
    transfer.pixel_resets = 0;
    transfer.address_time = 0.0;
    return transfer;
  endfunction

  function automatic transfer_t word_write(logic [11:0] address, logic [31:0] data, response_t expected);
    return make_transfer(HTRANS_NONSEQ, 1'b1, address, 1'b1, HSIZE_WORD, data, expected, '0, '0);
  endfunction

  function automatic transfer_t word_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                                          response_t expected);
    return make_transfer(HTRANS_NONSEQ, 1'b1, address, 1'b0, HSIZE_WORD, '0, expected, data, mask);
  endfunction

  function automatic int push_transfer(transfer_t transfer);
    transfer.serial     = next_sequence;
    transfer.pixel_resets = pixel_resets;
    next_sequence         = next_sequence + 1;
    if (transfer.background)
      background_open = background_open + 1;
    ahb_queue.push_back(transfer);
    return transfer.serial;
  endfunction

  function automatic string transfer_text(transfer_t transfer);
    string where;
    where = (transfer.source_line > 0) ? $sformatf("stim line %0d", transfer.source_line) : player_state;
    return $sformatf("%s %s 0x%03h (htrans %0d, hsize %0d) in %s",
                     transfer.write ? "write" : "read", transfer.select ? "" : "unselected",
                     transfer.address, transfer.trans, transfer.size, where);
  endfunction

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = HSIZE_WORD;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
  endtask

  task automatic close_transfer(transfer_t transfer, bit error, logic [31:0] data, bit abandoned);
    if (!abandoned) begin
      if (transfer.expected == RESP_OKAY && error) begin
        if (transfer.background && transfer.pixel_resets != pixel_resets)
          $display("NOTE %0.3f ns: background %s refused during a pixel reset",
                   $realtime, transfer_text(transfer));
        else
          fail($sformatf("ERROR response, expected OKAY: %s", transfer_text(transfer)));
      end
      if (transfer.expected == RESP_ERROR && !error)
        fail($sformatf("OKAY response, expected ERROR: %s", transfer_text(transfer)));
      if (!transfer.write && !error && (data & transfer.read_mask) != transfer.read_data)
        fail($sformatf("read 0x%08h, expected 0x%08h under mask 0x%08h: %s",
                       data, transfer.read_data, transfer.read_mask, transfer_text(transfer)));
    end
    result_data[transfer.serial]  = data;
    result_error[transfer.serial] = error;
    result_time[transfer.serial]  = transfer.address_time;
    if (transfer.background)
      background_open = background_open - 1;
    completed = transfer.serial + 1;
  endtask

  // Drives on falling edges, samples the response 100 ps before the rising
  // edge, and closes transfers and moves hresetn on the rising edge.
  initial begin : ahb_master
    bus_idle();
    ahb_haddr  = '0;
    ahb_hwdata = '0;
    hresetn    = 1'b1;
    #1;
    hresetn      = 1'b0;
    reset_active = 1'b1;
    reset_cycles = 20;

    forever begin

      // Address and write data
      @(negedge hclk);
      if (data_valid && data_slot.write)
        ahb_hwdata = data_slot.write_data;
      if (!address_valid) begin
        if (hresetn && !reset_active && reset_request == 0 && ahb_queue.size() > 0) begin
          address_slot  = ahb_queue.pop_front();
          address_valid = 1'b1;
          ahb_hsel      = address_slot.select;
          ahb_haddr     = address_slot.address;
          ahb_htrans    = address_slot.trans;
          ahb_hwrite    = address_slot.write;
          ahb_hsize     = address_slot.size;
          ahb_hburst    = 3'd0;
        end
        else
          bus_idle();
      end

      // Response
      @(posedge hclk_sample);
      if (hresetn) begin
        if (data_valid) begin
          if (!ahb_hreadyout) begin
            if (!ahb_hresp)
              fail($sformatf("wait state inserted: %s", transfer_text(data_slot)));
            else if (error_first)
              fail($sformatf("ERROR first cycle repeated: %s", transfer_text(data_slot)));
            error_first = 1'b1;
          end
          else begin
            if (ahb_hresp && !error_first)
              fail($sformatf("one-cycle ERROR response: %s", transfer_text(data_slot)));
            if (!ahb_hresp && error_first)
              fail($sformatf("ERROR response ended with OKAY: %s", transfer_text(data_slot)));
            finished_slot  = data_slot;
            finished_error = ahb_hresp;
            finished_data  = ahb_hrdata;
            finished_valid = 1'b1;
            data_valid     = 1'b0;
            error_first    = 1'b0;
          end
        end
        else if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("response %b/%b with no transfer in its data phase",
                         ahb_hreadyout, ahb_hresp));
        if (ahb_hreadyout && address_valid) begin
          data_slot              = address_slot;
          data_slot.address_time = $realtime;
          data_valid             = 1'b1;
          address_valid          = 1'b0;
        end
      end

      // Completion and bus reset
      @(posedge hclk);
      if (finished_valid) begin
        close_transfer(finished_slot, finished_error, finished_data, 1'b0);
        finished_valid = 1'b0;
      end
      if (reset_active) begin
        reset_cycles = reset_cycles - 1;
        if (reset_cycles <= 0) begin
          #1;
          hresetn      = 1'b1;
          reset_active = 1'b0;
        end
      end
      else if (reset_request > 0) begin
        reset_cycles  = (reset_request + int'(HCLK_PERIOD) - 1) / int'(HCLK_PERIOD);
        reset_request = 0;
        reset_active  = 1'b1;
        abandon_transfers();
        #1;
        hresetn = 1'b0;
      end
    end
  end

  task automatic abandon_transfers();
    transfer_t kept [$];
    if (data_valid)
      close_transfer(data_slot, 1'b0, '0, 1'b1);
    if (address_valid)
      close_transfer(address_slot, 1'b0, '0, 1'b1);
    data_valid    = 1'b0;
    address_valid = 1'b0;
    error_first   = 1'b0;
    foreach (ahb_queue[index]) begin
      if (ahb_queue[index].serial < abandon_before)
        close_transfer(ahb_queue[index], 1'b0, '0, 1'b1);
      else
        kept.push_back(ahb_queue[index]);
    end
    ahb_queue = kept;
  endtask

  // Completion is in order, so waiting for the last one waits for them all
  task automatic ahb_run(transfer_t transfers [$]);
    int last;
    last = -1;
    foreach (transfers[index])
      last = push_transfer(transfers[index]);
    if (last >= 0)
      wait (completed > last);
    @(negedge pclk);
  endtask

  task automatic ahb_single(transfer_t transfer);
    transfer_t transfers [$];
    transfers.push_back(transfer);
    ahb_run(transfers);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int serial;
    serial = push_transfer(word_read(address, '0, '0, RESP_OKAY));
    wait (completed > serial);
    data = result_data[serial];
    @(negedge pclk);
  endtask

  task automatic fabric_reset(int length_ns);
    abandon_before = next_sequence;
    reset_request  = (length_ns < 1) ? 1 : length_ns;
  endtask

  task automatic wait_background();
    drive_idle();
    while (background_open != 0)
      @(negedge pclk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    @(negedge pclk);
  endtask

  task automatic quiesce();
    logic [31:0] status;
    wait_delivered();
    forever begin
      ahb_read(REG_STATUS, status);
      if ((status & (STATUS_LEVEL | STATUS_SYNC_BUSY)) == 0)
        break;
    end
    idle_cycles(32);
  endtask

  // ==============================================================
  //  Bitmaps
  // ==============================================================

  logic [29:0] bitmap_pixels [$];
  int          bitmap_next = 0;
  string       bitmap_path = "";

  function automatic longint little_endian(const ref byte unsigned contents [$], input int offset,
                                           input int count);
    longint value;
    value = 0;
    for (int index = count - 1; index >= 0; index--)
      value = (value << 8) | contents[offset + index];
    return value;
  endfunction

  function automatic logic [9:0] widen(int sample);
    return 10'(4 * sample + sample / 64);
  endfunction

  task automatic open_bitmap(string path, string where);
    int           file;
    int           character;
    byte unsigned contents [$];
    longint       offset;
    longint       header_size;
    longint       width;
    longint       height;
    longint       bits;
    longint       compression;
    longint       row_bytes;
    longint       rows;

    file = $fopen(path, "rb");
    if (file == 0)
      abort($sformatf("%s: cannot open bitmap %s", where, path));
    forever begin
      character = $fgetc(file);
      if (character < 0)
        break;
      contents.push_back(character[7:0]);
    end
    $fclose(file);

    // Header
    if (contents.size() < 54 || contents[0] != "B" || contents[1] != "M")
      abort($sformatf("%s: %s has no BM signature", where, path));
    offset      = little_endian(contents, 10, 4);
    header_size = little_endian(contents, 14, 4);
    width       = little_endian(contents, 18, 4);
    height      = little_endian(contents, 22, 4);
    bits        = little_endian(contents, 28, 2);
    compression = little_endian(contents, 30, 4);
    if (height >= 64'h8000_0000)
      height = height - 64'h1_0000_0000;
    if (header_size < 40)
      abort($sformatf("%s: %s has an information header of %0d bytes, 40 or more expected",
                      where, path, header_size));
    if (bits != 24 || compression != 0)
      abort($sformatf("%s: %s has %0d bits per pixel and compression %0d, %s", where, path, bits,
                      compression, "24 bits without compression expected"));
    if (width == 0 || width >= 64'h8000_0000 || height == 0)
      abort($sformatf("%s: %s is %0d x %0d pixels", where, path, width, height));
    rows      = (height < 0) ? -height : height;
    row_bytes = (3 * width + 3) / 4 * 4;
    if (offset < 54 || offset + row_bytes * rows > contents.size())
      abort($sformatf("%s: %s has pixel data at byte %0d that runs past its %0d bytes",
                      where, path, offset, contents.size()));

    // A positive height stores the bottom row first
    bitmap_pixels = {};
    for (longint line = 0; line < rows; line++) begin
      longint base;
      base = offset + row_bytes * ((height > 0) ? rows - 1 - line : line);
      for (longint column = 0; column < width; column++) begin
        int first;
        first = int'(base + 3 * column);
        bitmap_pixels.push_back({widen(contents[first + 2]), widen(contents[first + 1]),
                                 widen(contents[first])});
      end
    end
    bitmap_next = 0;
    bitmap_path = path;
  endtask

  // ==============================================================
  //  Case files
  // ==============================================================

  command_t commands [$];

  function automatic string strip(string text);
    int first;
    int last;
    first = 0;
    last  = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n"
                             || text[last] == "\r"))
      last--;
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  // Stimulus commands, one a line, numbers in hex unless marked:
  //
  //   B c d0 d1 b0 b1   beat with control {vsync, hsync, de}, pixels and backlights
  //   M path            open a 24-bit BMP, relative to the project root
  //   D c b0 b1         beat whose pixels are the next two of the open bitmap
  //   W a d / E a d     register write answered OKAY / ERROR
  //   C a d             background write, not waited for
  //   R a d m / F a     read compared under mask m / read answered ERROR
  //   G                 wait for the background writes
  //   Q                 quiesce: stream drained, queue empty, bundle sent
  //   I n               n idle pclk cycles (decimal)
  //   P n / H n         pixel / fabric reset of n ns (decimal)
  //
  // D takes bitmap pixels in display order, top row first and left to right,
  // widens each sample as p10 = 4 p8 + p8 / 64 (integer division) and packs
  // them as {R, G, B}.

  task automatic load_stimulus(string path);
    int          file;
    int          line_number;
    string       line;
    string       word;
    logic [31:0] value [5];
    int          fields;

    file = $fopen(path, "r");
    if (file == 0)
      abort($sformatf("cannot open %s", path));
    line_number = 0;
    while (!$feof(file)) begin
      command_t command;
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#")
        continue;

      command.address     = '0;
      command.data        = '0;
      command.mask        = '0;
      command.count       = 0;
      command.beat        = -1;
      command.source_line = line_number;

      case (line[0])
        "B": begin
          beat_t beat;
          fields = $sscanf(line, "%s %h %h %h %h %h", word, value[0], value[1], value[2],
                           value[3], value[4]);
          if (fields != 6)
            abort($sformatf("%s line %0d: bad beat", path, line_number));
          beat.control      = value[0][2:0];
          beat.data0        = value[1][29:0];
          beat.data1        = value[2][29:0];
          beat.backlight0   = value[3][11:0];
          beat.backlight1   = value[4][11:0];
          beat.open         = 1'b0;
          beat.source_line  = line_number;
          command.kind      = CMD_BEAT;
          command.beat      = beats.size();
          beats.push_back(beat);
        end
        "D": begin
          beat_t beat;
          string where;
          where  = $sformatf("%s line %0d", path, line_number);
          fields = $sscanf(line, "%s %h %h %h", word, value[0], value[1], value[2]);
          if (fields != 4)
            abort($sformatf("%s: bad bitmap beat", where));
          if (bitmap_path == "")
            abort($sformatf("%s: D line with no bitmap open", where));
          if (bitmap_next + 2 > bitmap_pixels.size())
            abort($sformatf("%s: D line past the last of the %0d pixels of %s", where,
                            bitmap_pixels.size(), bitmap_path));
          beat.control      = value[0][2:0];
          beat.data0        = bitmap_pixels[bitmap_next];
          beat.data1        = bitmap_pixels[bitmap_next + 1];
          beat.backlight0   = value[1][11:0];
          beat.backlight1   = value[2][11:0];
          beat.open         = 1'b0;
          beat.source_line  = line_number;
          bitmap_next       = bitmap_next + 2;
          command.kind      = CMD_BEAT;
          command.beat      = beats.size();
          beats.push_back(beat);
        end

        // M is done while the case loads and never reaches the player, so it
        // does not break the run of beats that throughput is measured over
        "M": begin
          string bitmap;
          if ($sscanf(line, "%s %s", word, bitmap) != 2)
            abort($sformatf("%s line %0d: bad bitmap command", path, line_number));
          open_bitmap(bitmap, $sformatf("%s line %0d", path, line_number));
          continue;
        end
        "W", "E", "C": begin
          fields = $sscanf(line, "%s %h %h", word, value[0], value[1]);
          if (fields != 3)
            abort($sformatf("%s line %0d: bad write", path, line_number));
          command.kind    = (line[0] == "W") ? CMD_WRITE : (line[0] == "E") ? CMD_WRITE_ERROR
                                                                              : CMD_BACKGROUND;
          command.address = value[0];
          command.data    = value[1];
        end
        "R": begin
          fields = $sscanf(line, "%s %h %h %h", word, value[0], value[1], value[2]);
          if (fields != 4)
            abort($sformatf("%s line %0d: bad read", path, line_number));
          command.kind    = CMD_READ;
          command.address = value[0];
          command.data    = value[1];
          command.mask    = value[2];
        end
        "F": begin
          fields = $sscanf(line, "%s %h", word, value[0]);
          if (fields != 2)
            abort($sformatf("%s line %0d: bad read", path, line_number));
          command.kind    = CMD_READ_ERROR;
          command.address = value[0];
        end
        "G": command.kind = CMD_WAIT_BACKGROUND;
        "Q": command.kind = CMD_QUIESCE;
        "I", "P", "H": begin
          int count;
          fields = $sscanf(line, "%s %d", word, count);
          if (fields != 2 || count < 0)
            abort($sformatf("%s line %0d: bad count", path, line_number));
          command.kind  = (line[0] == "I") ? CMD_IDLE : (line[0] == "P") ? CMD_PIXEL_RESET
                                                                         : CMD_FABRIC_RESET;
          command.count = count;
        end
        default:
          abort($sformatf("%s line %0d: unknown command '%s'", path, line_number, line));
      endcase
      commands.push_back(command);
    end
    $fclose(file);
  endtask

  task automatic load_expected(string path);
    int          file;
    int          line_number;
    int          index;
    int          open_left;
    string       line;
    logic [31:0] value [3];

    file = $fopen(path, "r");
    if (file == 0)
      abort($sformatf("cannot open %s", path));
    line_number = 0;
    index       = 0;
    open_left   = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      line = strip(line);
      if (line.len() == 0)
        continue;
      if (line[0] == "#") begin
        int    count;
        string word;
        string keyword;
        if ($sscanf(line, "%s %s %d", word, keyword, count) == 3 && word == "#" && keyword == "open")
          open_left = count;
        continue;
      end
      if ($sscanf(line, "%h %h %h", value[0], value[1], value[2]) != 3)
        abort($sformatf("%s line %0d: bad expected beat", path, line_number));
      if (index >= beats.size())
        abort($sformatf("%s has more beats than the stimulus (%0d)", path, beats.size()));
      beats[index].expected_control = value[0][2:0];
      beats[index].expected_data0   = value[1][29:0];
      beats[index].expected_data1   = value[2][29:0];
      beats[index].open             = (open_left > 0);
      if (open_left > 0)
        open_left--;
      index++;
    end
    $fclose(file);
    if (index != beats.size())
      abort($sformatf("%s has %0d beats, the stimulus %0d", path, index, beats.size()));
  endtask

  // ==============================================================
  //  Stimulus player
  // ==============================================================

  // Throughput is measured over the longest run of beats with no other
  // command between them, which leaves out table loading and quiescing.
  function automatic void find_stream_window();
    int run_first;
    int run_length;
    int best_length;
    run_first   = -1;
    run_length  = 0;
    best_length = 0;
    foreach (commands[index]) begin
      if (commands[index].kind == CMD_BEAT) begin
        if (run_length == 0)
          run_first = commands[index].beat;
        run_length++;
        if (run_length > best_length) begin
          best_length  = run_length;
          window_first = run_first;
          window_last  = commands[index].beat;
        end
      end
      else
        run_length = 0;
    end
  endfunction

  function automatic bit is_blocking_access(command_kind_t kind);
    return kind == CMD_WRITE || kind == CMD_WRITE_ERROR || kind == CMD_READ || kind == CMD_READ_ERROR;
  endfunction

  function automatic transfer_t access_transfer(command_t command);
    transfer_t transfer;
    case (command.kind)
      CMD_WRITE:       transfer = word_write(command.address[11:0], command.data, RESP_OKAY);
      CMD_WRITE_ERROR: transfer = word_write(command.address[11:0], command.data, RESP_ERROR);
      CMD_READ:        transfer = word_read(command.address[11:0], command.data, command.mask, RESP_OKAY);
      CMD_READ_ERROR:  transfer = word_read(command.address[11:0], '0, '0, RESP_ERROR);
      default:         transfer = word_write(command.address[11:0], command.data, RESP_OKAY);
    endcase
    transfer.source_line = command.source_line;
    return transfer;
  endfunction

  task automatic play_stimulus();
    int index;
    bit no_gap;

    index  = 0;
    no_gap = 1'b0;
    while (index < commands.size()) begin
      command_t command;
      command      = commands[index];
      player_state = $sformatf("stim line %0d", command.source_line);
      progress();

      case (command.kind)
        CMD_BEAT: begin
          offer_beat(command.beat, no_gap);
          no_gap = 1'b0;
          index++;
        end

        // Consecutive accesses go out as one pipelined sequence
        CMD_WRITE, CMD_WRITE_ERROR, CMD_READ, CMD_READ_ERROR: begin
          transfer_t transfers [$];
          drive_idle();
          while (index < commands.size() && is_blocking_access(commands[index].kind)) begin
            transfers.push_back(access_transfer(commands[index]));
            index++;
          end
          ahb_run(transfers);
        end

        CMD_BACKGROUND: begin
          transfer_t transfer;
          transfer            = access_transfer(command);
          transfer.background = 1'b1;
          void'(push_transfer(transfer));
          index++;
        end

        CMD_WAIT_BACKGROUND: begin
          wait_background();
          index++;
        end

        CMD_QUIESCE: begin
          quiesce();
          index++;
        end

        CMD_IDLE: begin
          idle_cycles(command.count);
          index++;
        end

        // The next beat is offered before pix_in_ready rises, so that it is
        // accepted in the first cycle the design can take it.
        CMD_PIXEL_RESET: begin
          pixel_reset(command.count);
          index++;
          if (index < commands.size() && commands[index].kind == CMD_BEAT)
            no_gap = 1'b1;
          else
            wait_pixel_ready();
        end

        CMD_FABRIC_RESET: begin
          fabric_reset(command.count);
          index++;
        end

        default:
          abort("unknown command");
      endcase
    end
  endtask

  // ==============================================================
  //  Protocol test
  // ==============================================================

  logic [7:0] degamma_points;

  // Pixel beats for the protocol test run in bypass, so the output is the input
  task automatic generated_beat(bit active);
    beat_t beat;
    beat.control          = {1'b0, !active, active};
    beat.data0            = xorshift(source_state);
    beat.data1            = xorshift(source_state);
    beat.backlight0       = xorshift(source_state);
    beat.backlight1       = xorshift(source_state);
    beat.expected_control = beat.control;
    beat.expected_data0   = active ? beat.data0 : '0;
    beat.expected_data1   = active ? beat.data1 : '0;
    beat.open             = 1'b0;
    beat.source_line      = 0;
    beats.push_back(beat);
    offer_beat(beats.size() - 1, 1'b0);
    progress();
  endtask

  task automatic generated_line(int active_beats, int blank_beats);
    repeat (active_beats)
      generated_beat(1'b1);
    repeat (blank_beats)
      generated_beat(1'b0);
  endtask

  task automatic step(string name);
    player_state = name;
    progress();
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask);
    ahb_single(word_read(address, data, mask, RESP_OKAY));
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == value)
        break;
      reads++;
      if (reads >= limit) begin
        fail($sformatf("STATUS 0x%08h after %0d reads, waiting for %s", status, reads, what));
        break;
      end
    end
  endtask

  task automatic protocol_reset_values();
    transfer_t transfers [$];

    // Issued before hresetn rises, so the first read is in the first cycle.
    // PRESET is set because the pixel reset was held with the clocks running.
    step("reset values");
    transfers.push_back(word_read(REG_STATUS,     STATUS_PRESET | STATUS_SYNC_BUSY, '1, RESP_OKAY));
    transfers.push_back(word_read(REG_ID,         ID_VALUE,         '1, RESP_OKAY));
    transfers.push_back(word_read(REG_CONFIG,     32'h0008_0A00,    32'hFFFF_FF00, RESP_OKAY));
    transfers.push_back(word_read(REG_CONTROL,    '0,               '1, RESP_OKAY));
    transfers.push_back(word_read(REG_ZONE,       ZONE_RESET,       '1, RESP_OKAY));
    transfers.push_back(word_read(REG_KNEE,       KNEE_RESET,       '1, RESP_OKAY));
    transfers.push_back(word_read(REG_TABLE_ADDR, '0,               '1, RESP_OKAY));
    transfers.push_back(word_read(REG_TABLE_DATA, '0,               '1, RESP_OKAY));
    ahb_run(transfers);

    begin
      logic [31:0] config_value;
      ahb_read(REG_CONFIG, config_value);
      degamma_points = config_value[7:0];
      if (degamma_points != 8'd33 && degamma_points != 8'd17)
        fail($sformatf("CONFIG.DEGAMMA_POINTS is %0d, expected 33 or 17", degamma_points));
    end

    poll_status(STATUS_SYNC_BUSY, '0, 50, "SYNC_BUSY to clear after reset");
    transfers = {};
    transfers.push_back(word_read (REG_STATUS, STATUS_PRESET, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_STATUS, STATUS_PRESET, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS, '0,            '1, RESP_OKAY));
    ahb_run(transfers);
  endtask

  task automatic protocol_read_write();
    transfer_t transfers [$];

    step("register read and write");
    transfers.push_back(word_write(REG_CONTROL,    '1,            RESP_OKAY));
    transfers.push_back(word_read (REG_CONTROL,    32'h1,         '1, RESP_OKAY));
    transfers.push_back(word_write(REG_CONTROL,    '0,            RESP_OKAY));
    transfers.push_back(word_read (REG_CONTROL,    '0,            '1, RESP_OKAY));
    transfers.push_back(word_write(REG_ZONE,       '1,            RESP_OKAY));
    transfers.push_back(word_read (REG_ZONE,       32'hFFFF,      '1, RESP_OKAY));
    transfers.push_back(word_write(REG_ZONE,       32'hA5C3_1234, RESP_OKAY));
    transfers.push_back(word_read (REG_ZONE,       32'h1234,      '1, RESP_OKAY));
    transfers.push_back(word_write(REG_ZONE,       ZONE_RESET,    RESP_OKAY));
    transfers.push_back(word_read (REG_ZONE,       ZONE_RESET,    '1, RESP_OKAY));
    transfers.push_back(word_write(REG_KNEE,       '1,            RESP_OKAY));
    transfers.push_back(word_read (REG_KNEE,       32'h3FFF,      '1, RESP_OKAY));
    transfers.push_back(word_write(REG_KNEE,       32'h0000_1555, RESP_OKAY));
    transfers.push_back(word_write(REG_KNEE,       32'hFFFF_2AAA, RESP_OKAY));
    transfers.push_back(word_read (REG_KNEE,       32'h2AAA,      '1, RESP_OKAY));
    transfers.push_back(word_write(REG_KNEE,       KNEE_RESET,    RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     STATUS_SYNC_BUSY, STATUS_SYNC_BUSY, RESP_OKAY));
    transfers.push_back(word_read (REG_KNEE,       KNEE_RESET,    '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_ADDR, '1,            RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h7FF,       '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_ADDR, 32'h0000_0512, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h512,       '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_ADDR, '0,            RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, '0,            '1, RESP_OKAY));
    ahb_run(transfers);

    step("read-only registers");
    transfers = {};
    transfers.push_back(word_write(REG_ID,         '1,            RESP_OKAY));
    transfers.push_back(word_read (REG_ID,         ID_VALUE,      '1, RESP_OKAY));
    transfers.push_back(word_write(REG_CONFIG,     '0,            RESP_OKAY));
    transfers.push_back(word_read (REG_CONFIG,     {8'h00, 8'h08, 8'h0A, degamma_points}, '1, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_DATA, '0,            '1, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, '0,            '1, RESP_OKAY));
    ahb_run(transfers);

    poll_status(STATUS_SYNC_BUSY, '0, 50, "SYNC_BUSY to clear after register writes");
    transfers = {};
    transfers.push_back(word_write(REG_STATUS,     '0,            RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     '0,            '1, RESP_OKAY));
    transfers.push_back(word_write(REG_STATUS,     '1,            RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     '0,            '1, RESP_OKAY));
    ahb_run(transfers);
  endtask

  // The STATUS read follows each write at once, from an idle handshake. Its
  // data phase comes before the request rises, and only the mark can set
  // SYNC_BUSY there.
  task automatic protocol_sync_busy();
    logic [11:0] bundle_registers [3] = '{REG_CONTROL, REG_ZONE, REG_KNEE};
    logic [31:0] bundle_values    [3] = '{32'h0, ZONE_RESET, KNEE_RESET};
    transfer_t   transfers [$];

    step("SYNC_BUSY right after a bundle write");
    foreach (bundle_registers[index]) begin
      poll_status(STATUS_SYNC_BUSY, '0, 50, "SYNC_BUSY to clear");
      transfers = {};
      transfers.push_back(word_write(bundle_registers[index], bundle_values[index], RESP_OKAY));
      transfers.push_back(word_read (REG_STATUS, STATUS_SYNC_BUSY, STATUS_SYNC_BUSY, RESP_OKAY));
      ahb_run(transfers);
    end
    poll_status(STATUS_SYNC_BUSY, '0, 50, "SYNC_BUSY to clear");

    step("SYNC_BUSY after other writes");
    transfers = {};
    transfers.push_back(word_write(REG_TABLE_ADDR, '0, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     '0, STATUS_SYNC_BUSY, RESP_OKAY));
    transfers.push_back(word_write(REG_STATUS,     '0, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     '0, STATUS_SYNC_BUSY, RESP_OKAY));
    ahb_run(transfers);
  endtask

  task automatic protocol_errors();
    transfer_t   transfers [$];
    logic [11:0] unmapped [11] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h108,
                                 12'h808, 12'h824, 12'h3F8, 12'hFFC};

    step("unmapped offsets");
    foreach (unmapped[index]) begin
      transfers.push_back(word_write(unmapped[index], '1, RESP_ERROR));
      transfers.push_back(word_read (unmapped[index], '0, '0, RESP_ERROR));
    end
    transfers.push_back(word_read(REG_CONTROL,    '0,         '1, RESP_OKAY));
    transfers.push_back(word_read(REG_ZONE,       ZONE_RESET, '1, RESP_OKAY));
    transfers.push_back(word_read(REG_KNEE,       KNEE_RESET, '1, RESP_OKAY));
    transfers.push_back(word_read(REG_TABLE_ADDR, '0,         '1, RESP_OKAY));
    transfers.push_back(word_read(REG_STATUS,     '0,         '1, RESP_OKAY));
    ahb_run(transfers);

    step("error between good transfers");
    transfers = {};
    transfers.push_back(word_write(REG_CONTROL, 32'h1, RESP_OKAY));
    transfers.push_back(word_write(12'h018,     '1,    RESP_ERROR));
    transfers.push_back(word_read (REG_CONTROL, 32'h1, '1, RESP_OKAY));
    transfers.push_back(word_read (12'h01C,     '0,    '0, RESP_ERROR));
    transfers.push_back(word_write(REG_CONTROL, '0,    RESP_OKAY));
    transfers.push_back(word_read (REG_CONTROL, '0,    '1, RESP_OKAY));
    ahb_run(transfers);

    step("transfer sizes");
    transfers = {};
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD)
        continue;
      transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b1, REG_CONTROL, 1'b1, size, '1,
                                        RESP_ERROR, '0, '0));
      transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b1, REG_KNEE, 1'b0, size, '0,
                                        RESP_ERROR, '0, '0));
      transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 1'b1, size, '1,
                                        RESP_ERROR, '0, '0));
    end
    transfers.push_back(word_read(REG_CONTROL,    '0, '1, RESP_OKAY));
    transfers.push_back(word_read(REG_TABLE_ADDR, '0, '1, RESP_OKAY));
    ahb_run(transfers);

    step("unaligned addresses");
    transfers = {};
    for (int offset = 1; offset < 4; offset++) begin
      transfers.push_back(word_write(REG_CONTROL    + offset, '1, RESP_ERROR));
      transfers.push_back(word_write(REG_TABLE_DATA + offset, '1, RESP_ERROR));
      transfers.push_back(word_write(REG_TABLE_ADDR + offset, '1, RESP_ERROR));
      transfers.push_back(word_read (REG_ID         + offset, '0, '0, RESP_ERROR));
    end
    transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b1, REG_CONTROL + 1, 1'b1, 3'd0, '1,
                                      RESP_ERROR, '0, '0));
    transfers.push_back(word_read(REG_CONTROL,    '0, '1, RESP_OKAY));
    transfers.push_back(word_read(REG_TABLE_ADDR, '0, '1, RESP_OKAY));
    transfers.push_back(word_read(REG_STATUS,     '0, '1, RESP_OKAY));
    ahb_run(transfers);

    step("SELECT 7");
    transfers = {};
    transfers.push_back(word_write(REG_TABLE_ADDR, 32'h7FE, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h1234_5678, RESP_ERROR));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h7FE, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h1234_5678, RESP_ERROR));
    transfers.push_back(word_read (REG_STATUS,     '0, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_ADDR, '0, RESP_OKAY));
    ahb_run(transfers);
  endtask

  task automatic protocol_idle_busy();
    transfer_t transfers [$];

    step("IDLE, BUSY and unselected transfers");
    transfers.push_back(make_transfer(HTRANS_IDLE,   1'b1, REG_CONTROL,    1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_BUSY,   1'b1, REG_CONTROL,    1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_IDLE,   1'b1, 12'h018,        1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_BUSY,   1'b1, REG_KNEE + 1,   1'b1, 3'd0,       '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_BUSY,   1'b1, REG_TABLE_DATA, 1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_IDLE,   1'b1, REG_TABLE_DATA, 1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b0, REG_CONTROL,    1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b0, REG_TABLE_DATA, 1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b0, 12'h018,        1'b1, HSIZE_WORD, '1, RESP_OKAY, '0, '0));
    transfers.push_back(word_read(REG_CONTROL,    '0,         '1, RESP_OKAY));
    transfers.push_back(word_read(REG_KNEE,       KNEE_RESET, '1, RESP_OKAY));
    transfers.push_back(word_read(REG_TABLE_ADDR, '0,         '1, RESP_OKAY));
    transfers.push_back(word_read(REG_STATUS,     '0,         '1, RESP_OKAY));
    ahb_run(transfers);

    step("IDLE and BUSY inside a sequence");
    transfers = {};
    transfers.push_back(word_write(REG_CONTROL, 32'h1, RESP_OKAY));
    transfers.push_back(make_transfer(HTRANS_IDLE, 1'b1, REG_CONTROL, 1'b1, HSIZE_WORD, '0, RESP_OKAY, '0, '0));
    transfers.push_back(word_read(REG_CONTROL, 32'h1, '1, RESP_OKAY));
    transfers.push_back(make_transfer(HTRANS_BUSY, 1'b1, REG_CONTROL, 1'b1, HSIZE_WORD, '0, RESP_OKAY, '0, '0));
    transfers.push_back(word_read(REG_CONTROL, 32'h1, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_CONTROL, '0, RESP_OKAY));
    transfers.push_back(word_read(REG_CONTROL, '0, '1, RESP_OKAY));
    ahb_run(transfers);
    poll_status(STATUS_SYNC_BUSY, '0, 50, "SYNC_BUSY to clear");
  endtask

  task automatic protocol_table_index();
    transfer_t transfers [$];

    step("TABLE_ADDR.INDEX increment and wrap");
    transfers.push_back(word_write(REG_TABLE_ADDR, 32'h1FD, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_1004, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h1FE, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_1008, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h1FF, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_100C, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h100, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_1010, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h101, '1, RESP_OKAY));
    ahb_run(transfers);
    poll_status(STATUS_LEVEL, '0, 50, "the queue to drain");

    transfers = {};
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_2004, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_2008, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_200C, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h104, '1, RESP_OKAY));
    ahb_run(transfers);
    poll_status(STATUS_LEVEL, '0, 50, "the queue to drain");
    ahb_single(word_write(REG_TABLE_ADDR, '0, RESP_OKAY));
  endtask

  // The stream stops inside an active line, so bubbles with DE high hold
  // back the drain and the queue fills. Whether the entry popped into the
  // write register still counts is left to LEVEL: a write must be refused
  // exactly when LEVEL reads 8.
  task automatic protocol_full_queue();
    transfer_t   transfers [$];
    logic [31:0] status;
    int          taken;
    bit          refused;

    step("full queue");
    generated_line(0, 30);
    generated_line(12, 0);
    idle_cycles(30);
    ahb_single(word_write(REG_TABLE_ADDR, 32'h200, RESP_OKAY));

    taken   = 0;
    refused = 1'b0;
    for (int attempt = 0; attempt < 12 && !refused; attempt++) begin
      hclk_cycles(10);
      ahb_read(REG_STATUS, status);
      if (status[3:0] > QUEUE_DEPTH)
        fail($sformatf("STATUS.LEVEL %0d above the queue depth", status[3:0]));
      if (status[3:0] == QUEUE_DEPTH) begin
        ahb_single(word_write(REG_TABLE_DATA, 32'h0000_3000 + attempt, RESP_ERROR));
        refused = 1'b1;
      end
      else begin
        ahb_single(word_write(REG_TABLE_DATA, 32'h0000_3000 + attempt, RESP_OKAY));
        taken++;
      end
    end
    if (!refused)
      fail("the queue never filled while the stream stood inside an active line");
    if (taken < QUEUE_DEPTH)
      fail($sformatf("only %0d entries were taken before the queue was full", taken));
    $display("NOTE %0.3f ns: %0d table writes taken with the drain blocked", $realtime, taken);

    transfers.push_back(word_read (REG_STATUS,     STATUS_OVERFLOW | QUEUE_DEPTH,
                                   STATUS_OVERFLOW | STATUS_LEVEL | STATUS_PBUSY, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h200 + taken, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_3FFF, RESP_ERROR));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h200 + taken, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_STATUS,     ~STATUS_OVERFLOW & ~STATUS_PRESET, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     STATUS_OVERFLOW | QUEUE_DEPTH,
                                   STATUS_OVERFLOW | STATUS_LEVEL, RESP_OKAY));
    transfers.push_back(word_write(REG_STATUS,     STATUS_OVERFLOW, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     QUEUE_DEPTH,
                                   STATUS_OVERFLOW | STATUS_LEVEL, RESP_OKAY));
    ahb_run(transfers);

    // 0x064 and 0x824 share their low six bits with TABLE_DATA but are not
    // listed, and must not set OVERFLOW on a full queue
    step("malformed and unlisted writes to a full queue");
    transfers = {};
    transfers.push_back(word_write(12'h064,            32'h0000_3F01, RESP_ERROR));
    transfers.push_back(word_write(12'h824,            32'h0000_3F02, RESP_ERROR));
    transfers.push_back(word_write(REG_TABLE_DATA + 2, 32'h0000_3F03, RESP_ERROR));
    transfers.push_back(make_transfer(HTRANS_NONSEQ, 1'b1, REG_TABLE_DATA, 1'b1, 3'd1, 32'h0000_3F04,
                                      RESP_ERROR, '0, '0));
    transfers.push_back(word_read (REG_STATUS,     QUEUE_DEPTH,
                                   STATUS_OVERFLOW | STATUS_LEVEL, RESP_OKAY));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h200 + taken, '1, RESP_OKAY));
    ahb_run(transfers);

    step("queue drain after the line");
    generated_line(20, 40);
    poll_status(STATUS_LEVEL, '0, 50, "the queue to drain after the line");
    expect_read(REG_STATUS, '0, '1);
    ahb_single(word_write(REG_TABLE_ADDR, '0, RESP_OKAY));
  endtask

  task automatic protocol_pixel_reset();
    transfer_t transfers [$];

    step("pixel reset, fabric side");
    transfers.push_back(word_write(REG_CONTROL,    32'h1,   RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_ADDR, 32'h300, RESP_OKAY));
    ahb_run(transfers);
    poll_status(STATUS_SYNC_BUSY, '0, 50, "SYNC_BUSY to clear");
    wait_delivered();

    prst_n = 1'b0;
    pixel_resets = pixel_resets + 1;
    drop_in_flight();
    hclk_cycles(6);

    transfers = {};
    transfers.push_back(word_read (REG_STATUS,     STATUS_PBUSY | STATUS_PRESET | STATUS_SYNC_BUSY,
                                   STATUS_PBUSY | STATUS_PRESET | STATUS_SYNC_BUSY | STATUS_LEVEL
                                   | STATUS_OVERFLOW, RESP_OKAY));
    transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_4004, RESP_ERROR));
    transfers.push_back(word_read (REG_TABLE_ADDR, 32'h300, '1, RESP_OKAY));
    transfers.push_back(word_read (REG_CONTROL,    '0,      '1, RESP_OKAY));
    transfers.push_back(word_write(REG_KNEE,       32'h1234, RESP_OKAY));
    transfers.push_back(word_read (REG_KNEE,       32'h1234, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_KNEE,       KNEE_RESET, RESP_OKAY));
    transfers.push_back(word_read (REG_KNEE,       KNEE_RESET, '1, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,     STATUS_PBUSY | STATUS_SYNC_BUSY,
                                   STATUS_PBUSY | STATUS_SYNC_BUSY, RESP_OKAY));
    ahb_run(transfers);
    hclk_cycles(8);

    // The bundle stays marked with no request while PBUSY is set
    expect_read(REG_STATUS, STATUS_PBUSY | STATUS_SYNC_BUSY, STATUS_PBUSY | STATUS_SYNC_BUSY);
    prst_n = 1'b1;

    // The first beat waits at the port while the fabric side is checked
    fork
      begin
        beat_t beat;
        @(negedge pclk);
        beat.control          = 3'b001;
        beat.data0            = 30'h2AB_CDEF;
        beat.data1            = 30'h154_3210;
        beat.backlight0       = 12'hFFF;
        beat.backlight1       = 12'h100;
        beat.expected_control = beat.control;
        beat.expected_data0   = beat.data0;
        beat.expected_data1   = beat.data1;
        beat.open             = 1'b0;
        beat.source_line      = 0;
        beats.push_back(beat);
        offer_beat(beats.size() - 1, 1'b1);
        generated_line(15, 20);
      end
      begin
        step("pixel reset release");
        poll_status(STATUS_PBUSY, '0, 20, "PBUSY to clear");
        transfers = {};
        transfers.push_back(word_write(REG_TABLE_DATA, 32'h0000_4008, RESP_OKAY));
        transfers.push_back(word_read (REG_TABLE_ADDR, 32'h301, '1, RESP_OKAY));
        transfers.push_back(word_read (REG_STATUS,     STATUS_PRESET, STATUS_PRESET | STATUS_PBUSY, RESP_OKAY));
        transfers.push_back(word_write(REG_STATUS,     STATUS_PRESET, RESP_OKAY));
        transfers.push_back(word_read (REG_STATUS,     '0, STATUS_PRESET | STATUS_PBUSY, RESP_OKAY));
        transfers.push_back(word_read (REG_CONTROL,    '0, '1, RESP_OKAY));
        transfers.push_back(word_write(REG_TABLE_ADDR, '0, RESP_OKAY));
        ahb_run(transfers);
        poll_status(STATUS_SYNC_BUSY | STATUS_LEVEL, '0, 50, "the bundle after the pixel reset");
        expect_read(REG_STATUS, '0, '1);
      end
    join
  endtask

  // ==============================================================
  //  Overlapping resets
  // ==============================================================

  // Regamma entry i gets point 16 i and slope 4.0, so v = 4 y below y = 128
  // and the dither leaves q = y in every phase
  localparam logic [31:0] LINEAR_SLOPE = 32'h0400_0000;

  task automatic offer_checked(logic [2:0] control, logic [29:0] data0, logic [29:0] data1,
                               logic [11:0] backlight0, logic [11:0] backlight1,
                               logic [29:0] expected0, logic [29:0] expected1);
    beat_t beat;
    beat.control          = control;
    beat.data0            = data0;
    beat.data1            = data1;
    beat.backlight0       = backlight0;
    beat.backlight1       = backlight1;
    beat.expected_control = control;
    beat.expected_data0   = control[0] ? expected0 : '0;
    beat.expected_data1   = control[0] ? expected1 : '0;
    beat.open             = 1'b0;
    beat.source_line      = 0;
    beats.push_back(beat);
    offer_beat(beats.size() - 1, 1'b0);
    progress();
  endtask

  task automatic offer_blank(logic [2:0] control, int count);
    repeat (count)
      offer_checked(control, '0, '0, '0, '0, '0, '0);
  endtask

  task automatic load_linear_regamma();
    for (int select = 1; select <= 6; select++) begin
      ahb_single(word_write(REG_TABLE_ADDR, select << 8, RESP_OKAY));
      for (int first = 0; first < 32; first += QUEUE_DEPTH) begin
        transfer_t transfers [$];
        for (int index = first; index < first + QUEUE_DEPTH; index++)
          transfers.push_back(word_write(REG_TABLE_DATA, LINEAR_SLOPE | (16 * index), RESP_OKAY));
        ahb_run(transfers);
        poll_status(STATUS_LEVEL, '0, 50, "the regamma entries to drain");
      end
    end
  endtask

  // Ramp degamma, backlight 4095 (gain 2048) and the linear regamma entries
  // take code p to output 16 p
  task automatic low_code_frame();
    offer_blank(3'b100, 4);
    offer_blank(3'b000, 16);
    for (int line = 0; line < 12; line++) begin
      for (int pair = 0; pair < 8; pair++) begin
        logic [9:0] up;
        logic [9:0] down;
        up   = 10'(pair);
        down = 10'(7 - pair);
        offer_checked(3'b001, {up, down, up}, {down, up, down}, 12'hFFF, 12'hFFF,
                      {up << 4, down << 4, up << 4}, {down << 4, up << 4, down << 4});
      end
      offer_blank(3'b000, 24);
    end
  endtask

  // hresetn falls 1 ns after the next hclk edge and rises 1 ns after the
  // edge that ends its last cycle; edge_time is the edge before the reset
  task automatic schedule_fabric_reset(int cycles, output realtime edge_time);
    @(posedge hclk);
    edge_time = $realtime;
    #2;
    fabric_reset(cycles * int'(HCLK_PERIOD));
  endtask

  // prst_n moves here on neither clock, so a pulse can be placed anywhere
  task automatic pixel_reset_at(realtime fall_time, int length_ns);
    #(fall_time - $realtime);
    prst_n = 1'b0;
    pixel_resets = pixel_resets + 1;
    drop_in_flight();
    #(length_ns * 1.0);
    prst_n = 1'b1;
  endtask

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic void check_first_cycle(int serial, realtime release_time);
    if (result_time[serial] > release_time + HCLK_PERIOD)
      fail($sformatf("first transfer after hresetn sampled %0.3f ns after the release, not in the first cycle",
                     result_time[serial] - release_time));
  endfunction

  // A pixel reset from 3.7 hclk cycles before the hresetn release to just
  // after it. The two TABLE_DATA writes would move degamma points 0 and 1
  // far off the ramp, which the frame after the reset shows.
  task automatic reset_overlap(int offset_ns);
    realtime   edge_time;
    realtime   release_time;
    realtime   fall_time;
    realtime   seen_time;
    int        read_serial;
    int        write_serial [2];
    int        mismatches_before;
    string     name;
    transfer_t transfers [$];

    name = $sformatf("prst_n at %0.2f cycles from the hresetn release", offset_ns / HCLK_PERIOD);
    step(name);
    ahb_single(word_write(REG_TABLE_ADDR, '0, RESP_OKAY));
    poll_status(STATUS_LEVEL | STATUS_SYNC_BUSY, '0, 50, "an idle fabric side");
    wait_delivered();

    schedule_fabric_reset(3, edge_time);
    release_time    = edge_time + 4 * HCLK_PERIOD + 1.0;
    fall_time       = release_time + offset_ns;
    seen_time       = fall_time + 3 * HCLK_PERIOD;
    read_serial     = push_transfer(word_read (REG_STATUS,     '0,            '0, RESP_OKAY));
    write_serial[0] = push_transfer(word_write(REG_TABLE_DATA, 32'h0000_3000, RESP_ANY));
    write_serial[1] = push_transfer(word_write(REG_TABLE_DATA, 32'h0000_3800, RESP_ANY));
    fork
      pixel_reset_at(fall_time, 100);
      begin
        @(posedge hresetn);
        if ($realtime - release_time > 0.01 || release_time - $realtime > 0.01)
          abort($sformatf("hresetn released at %0.3f ns, planned for %0.3f ns", $realtime, release_time));
      end
    join
    wait (completed > write_serial[1]);

    // Three hclk cycles after prst_n falls the fabric side must show the reset
    check_first_cycle(read_serial, release_time);
    if (result_time[read_serial] > seen_time && !result_data[read_serial][10])
      fail($sformatf("STATUS 0x%08h with PBUSY clear, sampled %0.1f ns after prst_n fell (%s)",
                     result_data[read_serial], result_time[read_serial] - fall_time, name));
    foreach (write_serial[index])
      if (result_time[write_serial[index]] > seen_time && !result_error[write_serial[index]])
        fail($sformatf("TABLE_DATA write taken, sampled %0.1f ns after prst_n fell (%s)",
                       result_time[write_serial[index]] - fall_time, name));
    $display("NOTE %0.3f ns: %s: STATUS 0x%03h, table writes %s and %s", $realtime, name,
             result_data[read_serial], response_name(result_error[write_serial[0]]),
             response_name(result_error[write_serial[1]]));

    step({name, ", frame after it"});
    poll_status(STATUS_PBUSY, '0, 20, "PBUSY to clear after the pixel reset");
    transfers.push_back(word_read (REG_STATUS,  STATUS_PRESET, STATUS_PRESET | STATUS_PBUSY | STATUS_LEVEL,
                                   RESP_OKAY));
    transfers.push_back(word_read (REG_CONTROL, '0, '1, RESP_OKAY));
    transfers.push_back(word_write(REG_STATUS,  STATUS_OVERFLOW | STATUS_PRESET, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS,  '0, STATUS_OVERFLOW | STATUS_PRESET | STATUS_PBUSY
                                   | STATUS_LEVEL, RESP_OKAY));
    ahb_run(transfers);
    wait_pixel_ready();
    load_linear_regamma();
    transfers = {};
    transfers.push_back(word_write(REG_ZONE,    32'h0000_0101, RESP_OKAY));
    transfers.push_back(word_write(REG_CONTROL, 32'h1,         RESP_OKAY));
    ahb_run(transfers);
    poll_status(STATUS_SYNC_BUSY | STATUS_LEVEL, '0, 50, "the bundle and the queue");
    mismatches_before = mismatches;
    low_code_frame();
    wait_delivered();
    if (mismatches != mismatches_before)
      fail($sformatf("%0d beats of the frame after the pixel reset differ from the expected output (%s)",
                     mismatches - mismatches_before, name));
  endtask

  // The pixel reset starts and ends while hresetn is low, so only a view of
  // prst_n that runs through the fabric reset can set PRESET
  task automatic reset_inside_fabric_reset(int start_ns);
    realtime   edge_time;
    int        read_serial;
    transfer_t transfers [$];

    step($sformatf("pixel reset %0d ns into a fabric reset", start_ns));
    wait_delivered();
    schedule_fabric_reset(12, edge_time);
    read_serial = push_transfer(word_read(REG_STATUS, STATUS_PRESET, STATUS_PRESET, RESP_OKAY));
    pixel_reset_at(edge_time + HCLK_PERIOD + 1.0 + start_ns, 100);
    if (hresetn)
      abort("the pixel reset ended after hresetn rose");
    wait (completed > read_serial);
    check_first_cycle(read_serial, edge_time + 13 * HCLK_PERIOD + 1.0);

    poll_status(STATUS_PBUSY, '0, 20, "PBUSY to clear");
    wait_pixel_ready();
    transfers.push_back(word_read (REG_STATUS, STATUS_PRESET, STATUS_PRESET, RESP_OKAY));
    transfers.push_back(word_write(REG_STATUS, STATUS_PRESET, RESP_OKAY));
    transfers.push_back(word_read (REG_STATUS, '0, STATUS_PRESET | STATUS_PBUSY, RESP_OKAY));
    ahb_run(transfers);
  endtask

  // PRESET is left set by a pixel reset, and the fabric reset clears it
  task automatic fabric_reset_alone();
    realtime edge_time;
    int      write_serial;
    int      read_serial;

    step("fabric reset alone");
    wait_delivered();
    pixel_reset(100);
    wait_pixel_ready();
    poll_status(STATUS_PBUSY, '0, 20, "PBUSY to clear");
    expect_read(REG_STATUS, STATUS_PRESET, STATUS_PRESET);

    // TABLE_ADDR is 0 after hresetn, and 0 is degamma point 0 of the ramp
    schedule_fabric_reset(3, edge_time);
    write_serial = push_transfer(word_write(REG_TABLE_DATA, '0, RESP_OKAY));
    read_serial  = push_transfer(word_read (REG_STATUS, '0, STATUS_PRESET | STATUS_PBUSY, RESP_OKAY));
    wait (completed > read_serial);
    check_first_cycle(write_serial, edge_time + 4 * HCLK_PERIOD + 1.0);
    poll_status(STATUS_LEVEL, '0, 50, "the queue to drain");
    expect_read(REG_TABLE_ADDR, 32'h1, '1);
  endtask

  task automatic play_protocol();
    protocol_reset_values();
    wait_pixel_ready();
    generated_line(0, 16);
    protocol_read_write();
    protocol_sync_busy();
    protocol_errors();
    protocol_idle_busy();
    protocol_table_index();
    generated_line(16, 8);
    protocol_full_queue();
    protocol_pixel_reset();
    for (int offset = -74; offset <= 26; offset += 5)
      reset_overlap(offset);
    for (int start = 6; start <= 111; start += 15)
      reset_inside_fabric_reset(start);
    fabric_reset_alone();
  endtask

  // ==============================================================
  //  Zone count past 2^18
  // ==============================================================

  // With ZONE.WIDTH 1 every pair from the eighth on falls into zone column 7,
  // so one long line puts exactly 2^18 overflowing pixels into zone 7
  localparam int          LONG_LINE_PAIRS = 7 + 131072;
  localparam logic [29:0] WHITE_PIXEL     = {10'd1023, 10'd1023, 10'd1023};
  localparam logic [29:0] RED_PIXEL       = {10'd1000, 10'd0, 10'd0};

  // Figures from model/nefta_model.py, run on tests/cases/zones.stim followed
  // by this sequence. Zone 7 ends frame 0 with count 262144 and peak 245185,
  // which gives knee 9000 and slope 1916; code 1000 at backlight 4095 has
  // c = 15570 and leaves in dither phase 2.
  localparam logic [29:0] SATURATED_PIXEL = 30'h3FFF_FFFF;
  localparam logic [29:0] CLIPPED_LANE0   = 30'h3090_0000;
  localparam logic [29:0] CLIPPED_LANE1   = 30'h30F0_0000;

  task automatic zone_count_frame(int number);
    offer_blank(3'b100, 8);
    offer_blank(3'b000, 512);
    for (int line = 0; line < 12; line++) begin
      int pairs;
      pairs = (number == 0 && line == 0) ? LONG_LINE_PAIRS : 8;
      for (int pair = 0; pair < pairs; pair++) begin
        if (number == 0 && line == 0 && pair >= 7)
          offer_checked(3'b001, WHITE_PIXEL, WHITE_PIXEL, 12'd256, 12'd256, SATURATED_PIXEL, SATURATED_PIXEL);
        else if (number == 1 && line == 0 && pair == 7)
          offer_checked(3'b001, RED_PIXEL, RED_PIXEL, 12'hFFF, 12'hFFF, CLIPPED_LANE0, CLIPPED_LANE1);
        else
          offer_checked(3'b001, '0, '0, 12'hFFF, 12'hFFF, '0, '0);
      end
      offer_blank(3'b000, 24);
    end
  endtask

  // Runs after the zones case, whose tables and degamma curve it keeps
  task automatic zone_count_overflow();
    transfer_t transfers [$];

    step("zone count past 2^18");
    wait_delivered();
    transfers.push_back(word_write(REG_ZONE,    32'h0000_0101, RESP_OKAY));
    transfers.push_back(word_write(REG_KNEE,    32'd9000,      RESP_OKAY));
    transfers.push_back(word_write(REG_CONTROL, 32'h1,         RESP_OKAY));
    ahb_run(transfers);
    quiesce();
    zone_count_frame(0);

    step("zone 7 clipped after 2^18 overflows");
    zone_count_frame(1);
  endtask

  // ==============================================================
  //  Main sequence
  // ==============================================================

  initial begin : main
    int total_cycles;

    read_options();
    source_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    sink_state   = 32'h0BAD_CAFE ^ (seed * 32'h85EB_CA6B);
    noise_state  = 32'h5EED_0001 ^ (seed * 32'hC2B2_AE35);
    if (source_state == 0) source_state = 1;
    if (sink_state   == 0) sink_state   = 1;
    if (noise_state  == 0) noise_state  = 1;

    prst_n        = 1'b1;
    pix_out_ready = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    fb_in         = '0;
    drive_idle();

    // Both resets from 1 ns; the pixel domain is released first unless the
    // run asks for the other order
    #1;
    prst_n = 1'b0;
    #1;
    checks_enabled = 1'b1;
    #198;

    // Queued before hresetn rises, so they run in its first cycles while the
    // pixel domain is still in reset
    if (fabric_first) begin
      step("power-up, fabric side first");
      void'(push_transfer(word_read (REG_STATUS,     STATUS_PBUSY, STATUS_PBUSY, RESP_OKAY)));
      void'(push_transfer(word_read (REG_STATUS,     STATUS_PBUSY, STATUS_PBUSY, RESP_OKAY)));
      void'(push_transfer(word_write(REG_TABLE_DATA, '0,           RESP_ERROR)));
      wait (hresetn);
      #300;
    end
    prst_n = 1'b1;

    if (test_name == "protocol")
      play_protocol();
    else begin
      string path;
      path = {case_folder, "/", test_name};
      load_stimulus({path, ".stim"});
      load_expected({path, ".expect"});
      mark_edge_stalls();
      find_stream_window();
      $display("INFO case %s: %0d commands, %0d beats", test_name, commands.size(), beats.size());
      wait (hresetn && !reset_active);
      wait_pixel_ready();
      if (fabric_first) begin
        poll_status(STATUS_PBUSY, '0, 20, "PBUSY to clear after power-up");
        expect_read(REG_STATUS, STATUS_PRESET, STATUS_PRESET);
      end
      play_stimulus();
      if (test_name == "zones")
        zone_count_overflow();
    end

    step("end of run");
    wait_delivered();
    wait_background();
    while (ahb_queue.size() != 0 || address_valid || data_valid)
      @(negedge pclk);
    idle_cycles(4);

    if (delivered + lost != accepted)
      fail($sformatf("%0d beats accepted, %0d delivered and %0d lost", accepted, delivered, lost));
    if (accepted != beats.size())
      fail($sformatf("%0d beats offered, %0d accepted", beats.size(), accepted));
    if (compared == 0)
      fail("no beat was compared");

    total_cycles = cycle;
    $display("INFO %0d beats accepted, %0d compared, %0d lost at pixel resets, %0d mismatches",
             accepted, compared, lost, mismatches);
    if (window_start >= 0 && window_end >= window_start)
      $display("FIGURE pixels_per_cycle %0.3f",
               2.0 * (window_last - window_first + 1) / (window_end - window_start + 1));
    if (latency_max >= 0) begin
      if (latency_min == latency_max)
        $display("FIGURE latency_cycles %0d", latency_min);
      else
        $display("INFO latency from %0d to %0d cycles", latency_min, latency_max);
    end
    $display("FIGURE cycles %0d", total_cycles);

    errors = errors + checker_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
