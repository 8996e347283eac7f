// --------------------------------------------------------------------
// regfile_collision_tb.sv
// Register file wrapper with split port clocks
// --------------------------------------------------------------------

// Writes and reads distinct words through the 64x64 wrapper, each port on its own gated clock,
// and checks the data. With +collide it also reads the address written at the same edge, which
// the wrapper's assertion must reject.

module regfile_collision_tb;

  logic        clk = 1'b0;
  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [5:0]  read_address = '0;
  logic [5:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic        read_clk;
  logic        write_clk;

  always #500 clk = ~clk;

  // Clock gates as in schio_clock_gate, without the kit cell
  logic read_open;
  logic write_open;

  always_latch if (!clk) read_open = read;
  always_latch if (!clk) write_open = write;

  assign read_clk  = clk & read_open;
  assign write_clk = clk & write_open;

  schio_regfile_64x64 u_regfile (
    .read_clk      (read_clk),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_clk     (write_clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  function automatic logic [63:0] word(input int address);
    return {32'h5c41_0000 | address, ~(32'h0000_a5a5 + address)};
  endfunction

  initial begin
    int errors = 0;

    // Write every word, then read them back while the next pass writes elsewhere
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      write = 1'b1;
      write_address = address;
      write_data = word(address);
    end
    @(negedge clk);
    write = 1'b0;

    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      read = 1'b1;
      read_address = address;
      write = address % 2;
      write_address = (address + 32) % 64;
      write_data = word((address + 32) % 64);
      @(negedge clk);
      read = 1'b0;
      write = 1'b0;
      if (read_data !== word(address)) begin
        $error("regfile_collision_tb: address %0d read %h, expected %h", address, read_data, word(address));
        errors++;
      end
    end

    // Idle read port: the data must hold
    repeat (4) @(negedge clk);
    if (read_data !== word(63)) begin
      $error("regfile_collision_tb: read data changed while the read port was idle");
      errors++;
    end

    if ($test$plusargs("collide")) begin
      @(negedge clk);
      read = 1'b1;
      write = 1'b1;
      read_address = 6'd9;
      write_address = 6'd9;
      @(negedge clk);
      read = 1'b0;
      write = 1'b0;
    end

    repeat (2) @(negedge clk);
    if (errors == 0)
      $display("REGFILE COLLISION TB PASS");
    $finish;
  end

endmodule
