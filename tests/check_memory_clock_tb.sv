// --------------------------------------------------------------------
// check_memory_clock_tb.sv
// Check memory bank clocks against their enables
// --------------------------------------------------------------------

// In the decoder's traffic a prefetch slice that loads on extra edges still holds the last word
// read when a transfer copies the bank, so the fault shows at no output of the block, only in the
// clock. This bench counts the edges of every bank gate in the check memory, through hierarchical
// references, and requires an edge in exactly the cycles of the gate's enable, reset or scan_en.

module check_memory_clock_tb;

  localparam int CYCLES = 30000;

  // layers sent back to back before any reset or scan_en
  localparam int WARMUP = 34;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #500 clk = ~clk;

  // --------------------------------------------------------------------
  // Check memory
  // --------------------------------------------------------------------

  logic         layer_read_done = 1'b0;
  logic [4:0]   layer_position = '0;
  logic         transfer = 1'b0;
  logic [735:0] finished = '0;
  logic [735:0] record_ahead;

  schio_check_memory u_check_memory (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .layer_read_done (layer_read_done),
    .layer_position  (layer_position),
    .transfer        (transfer),
    .finished        (finished),
    .record_ahead    (record_ahead)
  );

  // --------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------

  // gates: prefetch slices 0 to 5, current bank, RAM
  localparam int SLICES  = 6;
  localparam int CURRENT = 6;
  localparam int RAM     = 7;
  localparam int GATES   = 8;

  string gate_name [GATES] = '{"g_prefetch[0].u_gate (prefetch slice 0)", "g_prefetch[1].u_gate (prefetch slice 1)",
                               "g_prefetch[2].u_gate (prefetch slice 2)", "g_prefetch[3].u_gate (prefetch slice 3)",
                               "g_prefetch[4].u_gate (prefetch slice 4)", "g_prefetch[5].u_gate (prefetch slice 5)",
                               "u_current_gate (current bank)", "u_ram_gate (RAM)"};

  int edges [GATES] = '{default: 0};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_count
    always @(posedge u_check_memory.g_prefetch[slice].u_gate.gated_clk) edges[slice]++;
  end

  always @(posedge u_check_memory.u_current_gate.gated_clk) edges[CURRENT]++;
  always @(posedge u_check_memory.u_ram_gate.gated_clk) edges[RAM]++;

  // --------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------

  // Word w of a sequence is read, written and loaded into its slice these many edges after the
  // edge that samples layer_read_done.
  localparam int READ_EDGE  [SLICES] = '{2, 3, 4, 6, 8, 10};
  localparam int WRITE_EDGE [SLICES] = '{5, 7, 9, 11, 12, 13};
  localparam int LOAD_EDGE  [SLICES] = '{3, 4, 5, 7, 9, 11};
  localparam int SPAN = 32;

  // schedule, indexed by edge modulo SPAN
  logic [SLICES-1:0] load_due   [SPAN] = '{default: '0};
  logic              read_due   [SPAN] = '{default: 1'b0};
  logic              write_due  [SPAN] = '{default: 1'b0};
  logic [7:0]        address_due [SPAN];
  int                word_due   [SPAN];

  logic [127:0] memory [256] = '{default: 'x};
  logic [127:0] memory_out = 'x;
  logic [127:0] slice_model [SLICES] = '{default: 'x};
  logic [735:0] current_model = 'x;

  function automatic logic [735:0] prefetch_model();
    logic [767:0] bank;
    for (int slice = 0; slice < SLICES; slice++)
      bank[128 * slice +: 128] = slice_model[slice];
    return bank[735:0];
  endfunction

  // word 5 carries the last 96 bits, zero-extended
  function automatic logic [127:0] finished_word(input int word);
    logic [767:0] padded;
    padded = {32'd0, finished};
    return padded[128 * word +: 128];
  endfunction

  function automatic logic [735:0] random_records();
    logic [767:0] bits;
    for (int part = 0; part < 24; part++)
      bits[32 * part +: 32] = $urandom;
    return bits[735:0];
  endfunction

  function automatic bit sequence_pending(input int edge_number);
    for (int ahead = 0; ahead < 14; ahead++) begin
      int index = (edge_number + ahead) % SPAN;
      if (load_due[index] != '0 || read_due[index] || write_due[index])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  int errors = 0;
  int enabled [GATES] = '{default: 0};
  int idle [GATES] = '{default: 0};
  int extra [GATES] = '{default: 0};
  int missing [GATES] = '{default: 0};
  int port_errors = 0;
  int bank_errors = 0;
  int data_cycles = 0;
  int known_from = 0;

  // Edges seen at edge e against the inputs of cycle e and the schedule
  task automatic check_edges(input int cycle);
    logic want [GATES];
    logic open_all;
    int   index;

    index = cycle % SPAN;
    open_all = reset || scan_en;
    for (int slice = 0; slice < SLICES; slice++)
      want[slice] = open_all || load_due[index][slice];
    want[CURRENT] = open_all || transfer;
    want[RAM]     = open_all || read_due[index] || write_due[index];

    for (int gate = 0; gate < GATES; gate++) begin
      if (!open_all) begin
        if (want[gate])
          enabled[gate]++;
        else
          idle[gate]++;
      end
      if (edges[gate] != int'(want[gate])) begin
        if (want[gate])
          missing[gate]++;
        else
          extra[gate]++;
        if (extra[gate] + missing[gate] <= 4)
          $error("check_memory_clock_tb: %s gave %0d edges in cycle %0d, which %s", gate_name[gate],
                 edges[gate], cycle, want[gate] ? "needed one" : "had no load, reset or scan_en");
        errors++;
      end
      edges[gate] = 0;
    end
  endtask

  // Bank contents after edge e, from the gates' expected openings and the RAM model
  task automatic update_model(input int cycle);
    logic [735:0] prefetch_before;
    logic [127:0] out_before;
    int           index;

    index = cycle % SPAN;
    prefetch_before = prefetch_model();
    out_before = memory_out;

    if (write_due[index])
      memory[address_due[index]] = finished_word(word_due[index]);
    if (read_due[index])
      memory_out = memory[address_due[index]];

    for (int slice = 0; slice < SLICES; slice++)
      if (reset || scan_en || load_due[index][slice])
        slice_model[slice] = out_before;
    if (reset || scan_en || transfer)
      current_model = prefetch_before;

    load_due[index]  = '0;
    read_due[index]  = 1'b0;
    write_due[index] = 1'b0;

    // A reset clears the sequence from the next edge on, and wins over layer_read_done.
    if (reset) begin
      for (int slot = 0; slot < SPAN; slot++) begin
        load_due[slot]  = '0;
        read_due[slot]  = 1'b0;
        write_due[slot] = 1'b0;
      end
    end else if (layer_read_done) begin
      for (int word = 0; word < SLICES; word++) begin
        index = (cycle + READ_EDGE[word]) % SPAN;
        read_due[index] = 1'b1;
        address_due[index] = 8'(6 * ((int'(layer_position) + 2) % 32) + word);
        word_due[index] = word;
        index = (cycle + WRITE_EDGE[word]) % SPAN;
        write_due[index] = 1'b1;
        address_due[index] = 8'(6 * int'(layer_position) + word);
        word_due[index] = word;
        index = (cycle + LOAD_EDGE[word]) % SPAN;
        load_due[index][word] = 1'b1;
      end
    end
  endtask

  // Banks and record_ahead in cycle e, before its edge
  task automatic check_data(input int cycle);
    logic [735:0] expected;

    if (known_from == 0 && !$isunknown({prefetch_model(), current_model}))
      known_from = cycle;

    expected = transfer ? prefetch_model() : current_model;
    if (record_ahead !== expected) begin
      port_errors++;
      if (port_errors <= 4)
        $error("check_memory_clock_tb: record_ahead in cycle %0d differs from the model, transfer %b",
               cycle, transfer);
      errors++;
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      if (u_check_memory.prefetch[128 * slice +: 96] !== slice_model[slice][95:0]
          || (slice < 5 && u_check_memory.prefetch[128 * slice + 96 +: 32] !== slice_model[slice][127:96])) begin
        bank_errors++;
        if (bank_errors <= 4)
          $error("check_memory_clock_tb: prefetch slice %0d in cycle %0d differs from the model", slice, cycle);
        errors++;
      end
    end

    if (u_check_memory.current !== current_model) begin
      bank_errors++;
      if (bank_errors <= 4)
        $error("check_memory_clock_tb: current bank in cycle %0d differs from the model", cycle);
      errors++;
    end

    if (known_from != 0) begin
      data_cycles++;
      if ($isunknown(record_ahead)) begin
        port_errors++;
        if (port_errors <= 4)
          $error("check_memory_clock_tb: record_ahead unknown in cycle %0d", cycle);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------

  initial begin
    int next_layer;
    int last_layer;
    int layers_left;
    int transfer_cycle;
    int reset_start;
    int reset_left;
    int scan_start;
    int scan_left;
    int layers;
    int back_to_back;
    int stray_transfers;
    int reset_cycles;
    int scan_cycles;
    int resets;
    int resets_in_sequence;
    int resets_at_done;
    int scans_in_sequence;
    logic [4:0] position;
    bit   quiet;

    next_layer = 8;
    last_layer = -100;
    layers_left = WARMUP;
    transfer_cycle = -1;
    reset_start = -1;
    reset_left = 4;
    scan_start = -1;
    scan_left = 0;
    layers = 0;
    back_to_back = 0;
    stray_transfers = 0;
    reset_cycles = 0;
    scan_cycles = 0;
    resets = 0;
    resets_in_sequence = 0;
    resets_at_done = 0;
    scans_in_sequence = 0;
    position = '0;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      layer_read_done = 1'b0;
      transfer = (cycle == transfer_cycle);
      finished = random_records();

      // Layers in bursts, at the decoder's interval of 13 cycles or after a stall. Now and then
      // a reset or a stretch of scan_en is placed 0 to 14 cycles after a layer_read_done, so
      // that it meets every step of the sequence.
      if (cycle == next_layer) begin
        layer_read_done = 1'b1;
        layer_position = position;
        position++;
        layers++;
        if (cycle - last_layer == 13)
          back_to_back++;
        last_layer = cycle;
        transfer_cycle = cycle + 2;
        layers_left--;
        if (layers_left > 0)
          next_layer = cycle + ((layers < WARMUP || $urandom_range(0, 9) < 7) ? 13 : $urandom_range(14, 40));
        else begin
          layers_left = $urandom_range(1, 64);
          next_layer = cycle + 13 + $urandom_range(1, 200);
        end
        if (layers > WARMUP) begin
          if (reset_start < cycle && reset_left == 0 && $urandom_range(0, 29) == 0)
            reset_start = cycle + $urandom_range(0, 14);
          if (scan_start < cycle && scan_left == 0 && $urandom_range(0, 29) == 0)
            scan_start = cycle + $urandom_range(0, 14);
        end
      end

      quiet = layers > WARMUP && cycle > last_layer + 14 && cycle + 1 < next_layer;
      if (quiet && reset_start < cycle && reset_left == 0 && $urandom_range(0, 999) == 0)
        reset_start = cycle;
      if (quiet && scan_start < cycle && scan_left == 0 && $urandom_range(0, 999) == 0)
        scan_start = cycle;

      // Reset keeps the traffic of its first cycle, as the decoder's pipeline still holds it,
      // and the layers start again from position 0 after the release.
      if (cycle == reset_start) begin
        reset_left = $urandom_range(1, 6);
        resets++;
        if (sequence_pending(cycle + 1))
          resets_in_sequence++;
        if (layer_read_done)
          resets_at_done++;
        if (transfer_cycle > cycle)
          transfer_cycle = -1;
        position = '0;
        layers_left = $urandom_range(1, 64);
        next_layer = cycle + reset_left + $urandom_range(1, 100);
      end
      reset = (reset_left > 0);
      if (reset_left > 0) begin
        reset_left--;
        reset_cycles++;
      end

      if (cycle == scan_start) begin
        scan_left = $urandom_range(1, 6);
        if (sequence_pending(cycle + 1))
          scans_in_sequence++;
      end
      scan_en = (scan_left > 0);
      if (scan_left > 0) begin
        scan_left--;
        scan_cycles++;
      end

      // transfers without a layer between sequences
      if (quiet && !reset && !transfer && $urandom_range(0, 49) == 0) begin
        transfer = 1'b1;
        stray_transfers++;
      end

      #1;
      check_data(cycle);
      @(negedge clk);
      check_edges(cycle);
      update_model(cycle);
    end

    // Every gate must have met both enabled and idle cycles, and reset and scan_en must have
    // met running sequences, or the check means nothing.
    $display("check_memory_clock_tb: %0d layers, %0d at the interval of 13 cycles, %0d stray transfers",
             layers, back_to_back, stray_transfers);
    $display("check_memory_clock_tb: %0d resets (%0d in a sequence, %0d at a layer_read_done), %0d cycles in reset",
             resets, resets_in_sequence, resets_at_done, reset_cycles);
    $display("check_memory_clock_tb: %0d cycles with scan_en, %0d stretches in a sequence", scan_cycles,
             scans_in_sequence);
    $display("check_memory_clock_tb: outputs known from cycle %0d, %0d cycles checked, %0d record_ahead errors, %0d bank errors",
             known_from, data_cycles, port_errors, bank_errors);
    if (reset_cycles < 10 || scan_cycles < 10 || resets_in_sequence < 5 || resets_at_done < 1
        || scans_in_sequence < 5 || back_to_back < 500) begin
      $error("check_memory_clock_tb: too few resets, scan_en stretches or back-to-back layers");
      errors++;
    end
    if (known_from == 0 || known_from > 1000) begin
      $error("check_memory_clock_tb: the banks never became known");
      errors++;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("check_memory_clock_tb: %s, %0d cycles enabled, %0d idle, %0d extra edges, %0d missing",
               gate_name[gate], enabled[gate], idle[gate], extra[gate], missing[gate]);
      if (enabled[gate] < 1000 || idle[gate] < 1000) begin
        $error("check_memory_clock_tb: %s met too few enabled or idle cycles", gate_name[gate]);
        errors++;
      end
    end

    if (errors == 0)
      $display("CHECK MEMORY CLOCK TB PASS");
    else
      $display("CHECK MEMORY CLOCK TB FAIL: %0d errors", errors);
    $finish;
  end

endmodule
