// --------------------------------------------------------------------
// regfile_clock_tb.sv
// Register file port clocks against their enables
// --------------------------------------------------------------------

// The read data of a register file hold while its read port is idle, so a port clock that pulses
// in an idle cycle changes no output and shows only in power. This bench therefore counts the
// edges of each memory's gated read and write clock, through hierarchical references, and
// requires an edge in exactly the cycles in which the port is enabled, reset is asserted or
// scan_en is high.

module regfile_clock_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #500 clk = ~clk;

  // --------------------------------------------------------------------
  // Posterior memory
  // --------------------------------------------------------------------

  logic         phase_exchange = 1'b0;
  logic         phase_decoder = 1'b0;
  logic         phase_readout = 1'b0;
  logic         exchange_read = 1'b0;
  logic [6:0]   exchange_read_column = '0;
  logic         exchange_write = 1'b0;
  logic [6:0]   exchange_write_column = '0;
  logic [191:0] exchange_write_data = '0;
  logic         decoder_read = 1'b0;
  logic [6:0]   decoder_read_column = '0;
  logic         decoder_write = 1'b0;
  logic [6:0]   decoder_write_column = '0;
  logic [191:0] decoder_write_data = '0;
  logic         readout_read = 1'b0;
  logic [6:0]   readout_read_column = '0;
  logic [191:0] post_read_data;

  schio_posterior_memory u_posterior_memory (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .phase_exchange        (phase_exchange),
    .phase_decoder         (phase_decoder),
    .phase_readout         (phase_readout),
    .exchange_read         (exchange_read),
    .exchange_read_column  (exchange_read_column),
    .exchange_write        (exchange_write),
    .exchange_write_column (exchange_write_column),
    .exchange_write_data   (exchange_write_data),
    .decoder_read          (decoder_read),
    .decoder_read_column   (decoder_read_column),
    .decoder_write         (decoder_write),
    .decoder_write_column  (decoder_write_column),
    .decoder_write_data    (decoder_write_data),
    .readout_read          (readout_read),
    .readout_read_column   (readout_read_column),
    .read_data             (post_read_data)
  );

  // --------------------------------------------------------------------
  // Variable-to-check buffer
  // --------------------------------------------------------------------

  logic         buffer_write = 1'b0;
  logic [191:0] buffer_write_data = '0;
  logic         buffer_read = 1'b0;
  logic [191:0] buffer_read_data;

  schio_v2c_buffer u_v2c_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (buffer_write),
    .write_data (buffer_write_data),
    .read       (buffer_read),
    .read_data  (buffer_read_data)
  );

  // --------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------

  // ports: posterior read, posterior write, buffer read, buffer write
  localparam int PORTS = 4;
  string port_name [PORTS] = '{"posterior memory read", "posterior memory write",
                               "variable-to-check buffer read", "variable-to-check buffer write"};

  int edges [PORTS] = '{default: 0};

  always @(posedge u_posterior_memory.read_clk) edges[0]++;
  always @(posedge u_posterior_memory.write_clk) edges[1]++;
  always @(posedge u_v2c_buffer.read_clk) edges[2]++;
  always @(posedge u_v2c_buffer.write_clk) edges[3]++;

  // --------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------

  function automatic logic [191:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [6:0] other_column(input logic [6:0] column);
    return column + 7'($urandom_range(1, 127));
  endfunction

  logic [191:0] posterior [128];
  logic [191:0] buffer [$];
  logic [127:0] outstanding = '0;

  logic [191:0] post_expected;
  logic [191:0] buffer_expected;
  logic         post_known = 1'b0;
  logic         buffer_known = 1'b0;

  int errors = 0;
  int enabled [PORTS] = '{default: 0};
  int idle [PORTS] = '{default: 0};
  int extra [PORTS] = '{default: 0};
  int missing [PORTS] = '{default: 0};

  // No request
  task automatic clear_requests();
    exchange_read  = 1'b0;
    exchange_write = 1'b0;
    decoder_read   = 1'b0;
    decoder_write  = 1'b0;
    readout_read   = 1'b0;
    buffer_read    = 1'b0;
    buffer_write   = 1'b0;
  endtask

  // The decoder reads only columns without a pending write and writes only pending ones, as the
  // scoreboard does, and no port reads the address written at the same edge.
  task automatic draw_requests(input int phase);
    logic [6:0] column;
    int pending;

    case (phase)
      1: begin
        exchange_write = ($urandom_range(0, 1) == 1);
        exchange_write_column = 7'($urandom_range(0, 127));
        exchange_write_data = random_word();
        exchange_read = ($urandom_range(0, 1) == 1);
        exchange_read_column = exchange_write ? other_column(exchange_write_column) : 7'($urandom_range(0, 127));
      end
      2: begin
        pending = $countones(outstanding);
        if (pending > 0 && $urandom_range(0, 1) == 1) begin
          column = 7'($urandom_range(0, 127));
          while (!outstanding[column])
            column++;
          decoder_write = 1'b1;
          decoder_write_column = column;
          decoder_write_data = random_word();
        end
        if (pending < 100 && $urandom_range(0, 1) == 1) begin
          column = 7'($urandom_range(0, 127));
          while (outstanding[column] || (decoder_write && column == decoder_write_column))
            column++;
          decoder_read = 1'b1;
          decoder_read_column = column;
        end
      end
      3: begin
        readout_read = ($urandom_range(0, 1) == 1);
        readout_read_column = 7'($urandom_range(0, 127));
      end
      default: ;
    endcase

    // the buffer never holds 64 words, where its pointers would meet
    buffer_write = (buffer.size() < 63) && ($urandom_range(0, 1) == 1);
    buffer_write_data = random_word();
    buffer_read = (buffer.size() > 0) && ($urandom_range(0, 1) == 1);
  endtask

  // Edges seen in the cycle just ended against the requests driven for it
  task automatic check_edges();
    logic want [PORTS];
    logic open_all;

    open_all = reset || scan_en;
    want[0] = open_all || exchange_read || decoder_read || readout_read;
    want[1] = open_all || exchange_write || decoder_write;
    want[2] = open_all || buffer_read;
    want[3] = open_all || buffer_write;

    for (int port = 0; port < PORTS; port++) begin
      if (!open_all) begin
        if (want[port])
          enabled[port]++;
        else
          idle[port]++;
      end
      if (edges[port] != int'(want[port])) begin
        if (want[port])
          missing[port]++;
        else
          extra[port]++;
        if (extra[port] + missing[port] <= 4)
          $error("regfile_clock_tb: %s clock gave %0d edges in a cycle that %s", port_name[port],
                 edges[port], want[port] ? "needed one" : "had no access");
        errors++;
      end
      edges[port] = 0;
    end
  endtask

  // Read data of the cycle just ended, and the model of both memories
  task automatic check_data();
    if (!reset) begin
      if (exchange_read || decoder_read || readout_read) begin
        post_expected = posterior[phase_exchange ? exchange_read_column
                                : phase_decoder ? decoder_read_column : readout_read_column];
        post_known = 1'b1;
      end
      if (exchange_write)
        posterior[exchange_write_column] = exchange_write_data;
      if (decoder_write)
        posterior[decoder_write_column] = decoder_write_data;
      if (phase_decoder)
        outstanding = (outstanding & ~(decoder_write ? (128'd1 << decoder_write_column) : 128'd0))
                    | (decoder_read ? (128'd1 << decoder_read_column) : 128'd0);

      if (buffer_read) begin
        buffer_expected = buffer.pop_front();
        buffer_known = 1'b1;
      end
      if (buffer_write)
        buffer.push_back(buffer_write_data);
    end

    if (post_known && post_read_data !== post_expected) begin
      $error("regfile_clock_tb: posterior memory read %h, expected %h", post_read_data, post_expected);
      errors++;
    end
    if (buffer_known && buffer_read_data !== buffer_expected) begin
      $error("regfile_clock_tb: variable-to-check buffer read %h, expected %h", buffer_read_data,
             buffer_expected);
      errors++;
    end
  endtask

  initial begin
    int phase;
    int segment;
    int reset_cycles;
    int scan_cycles;

    phase = 0;
    segment = 0;
    reset_cycles = 0;
    scan_cycles = 0;

    // Reset, then a write to every column so that each read is defined
    repeat (4) begin
      @(negedge clk);
      check_edges();
    end
    reset = 1'b0;
    phase_exchange = 1'b1;
    for (int column = 0; column < 128; column++) begin
      exchange_write = 1'b1;
      exchange_write_column = 7'(column);
      exchange_write_data = random_word();
      @(negedge clk);
      check_edges();
      check_data();
    end
    exchange_write = 1'b0;

    // Phases of random length with random requests. Each segment may instead hold reset or
    // scan_en, which open every gate without an access.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clear_requests();
      if (segment == 0) begin
        segment = $urandom_range(20, 300);
        phase = $urandom_range(0, 3);
        reset = 1'b0;
        scan_en = 1'b0;
        case ($urandom_range(0, 9))
          0: begin
            reset = 1'b1;
            segment = $urandom_range(1, 6);
            outstanding = '0;
            buffer.delete();
          end
          1: begin
            scan_en = 1'b1;
            segment = $urandom_range(1, 6);
          end
          default: ;
        endcase
        if (reset || scan_en)
          phase = 0;
        phase_exchange = (phase == 1);
        phase_decoder  = (phase == 2);
        phase_readout  = (phase == 3);
      end
      segment--;
      if (reset)
        reset_cycles++;
      else if (scan_en)
        scan_cycles++;
      else
        draw_requests(phase);
      @(negedge clk);
      check_edges();
      check_data();
    end

    // Every port must have met both idle and enabled cycles, and the gates must have been
    // opened without an access, or the check means nothing.
    $display("regfile_clock_tb: %0d cycles in reset, %0d with scan_en", reset_cycles, scan_cycles);
    if (reset_cycles < 10 || scan_cycles < 10) begin
      $error("regfile_clock_tb: too few cycles in reset or with scan_en");
      errors++;
    end
    for (int port = 0; port < PORTS; port++) begin
      $display("regfile_clock_tb: %s port, %0d cycles enabled, %0d idle, %0d extra edges, %0d missing",
               port_name[port], enabled[port], idle[port], extra[port], missing[port]);
      if (enabled[port] < 1000 || idle[port] < 1000) begin
        $error("regfile_clock_tb: %s port met too few enabled or idle cycles", port_name[port]);
        errors++;
      end
    end

    if (errors == 0)
      $display("REGFILE CLOCK TB PASS");
    else
      $display("REGFILE CLOCK TB FAIL: %0d errors", errors);
    $finish;
  end

endmodule
