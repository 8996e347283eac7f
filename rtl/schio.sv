// --------------------------------------------------------------------
// schio.sv
// Schio-LDPC decoder slice top level
// --------------------------------------------------------------------

module schio (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,

  input  logic        s_valid,
  output logic        s_ready,
  input  logic [63:0] s_data,
  input  logic        s_last,

  output logic        m_valid,
  input  logic        m_ready,
  output logic [63:0] m_data,
  output logic        m_last,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The chains are stitched after placement.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------
  // Input unit and slot metrics
  // --------------------------------------------------------------------

  logic                reset;
  logic                slot_write;
  logic                slot_write_buffer;
  logic [8:0]          slot_write_pair;
  logic [127:0]        slot_write_data;
  logic [1:0]          buffer_full;
  logic [1:0][2:0]     buffer_exchanges;
  logic [1:0][2:0]     buffer_iterations;
  logic [1:0][7:0]     buffer_scale;
  logic [1:0][23:0]    buffer_table;
  logic [1:0]          buffer_release;

  schio_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .scan_en           (scan_en),
    .reset             (reset),
    .s_valid           (s_valid),
    .s_ready           (s_ready),
    .s_data            (s_data),
    .s_last            (s_last),
    .slot_write        (slot_write),
    .slot_write_buffer (slot_write_buffer),
    .slot_write_pair   (slot_write_pair),
    .slot_write_data   (slot_write_data),
    .buffer_full       (buffer_full),
    .buffer_exchanges  (buffer_exchanges),
    .buffer_iterations (buffer_iterations),
    .buffer_scale      (buffer_scale),
    .buffer_table      (buffer_table),
    .buffer_release    (buffer_release)
  );

  logic         slot_read;
  logic         slot_read_buffer;
  logic [8:0]   slot_read_pair;
  logic [127:0] slot_read_data;

  schio_slot_memory u_slot_memory (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (slot_write),
    .write_buffer (slot_write_buffer),
    .write_pair   (slot_write_pair),
    .write_data   (slot_write_data),
    .read         (slot_read),
    .read_buffer  (slot_read_buffer),
    .read_pair    (slot_read_pair),
    .read_data    (slot_read_data)
  );

  // --------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------

  logic         exchange_start;
  logic         exchange_buffer;
  logic         exchange_first;
  logic [7:0]   exchange_scale;
  logic [23:0]  exchange_table;
  logic         exchange_done;
  logic         decoder_read;
  logic [6:0]   decoder_read_column;
  logic [4:0]   decoder_read_shift;
  logic [3:0]   decoder_read_position;
  logic [4:0]   decoder_read_layer;
  logic         decoder_read_first;
  logic         decoder_read_run_last;
  logic         writeback_clear;
  logic [6:0]   writeback_clear_column;
  logic         run_ending;
  logic         readout_start;
  logic         readout_last_issue;
  logic         phase_exchange;
  logic         phase_decoder;
  logic         phase_readout;

  schio_scheduler u_scheduler (
    .clk                    (clk),
    .reset                  (reset),
    .buffer_full            (buffer_full),
    .buffer_exchanges       (buffer_exchanges),
    .buffer_iterations      (buffer_iterations),
    .buffer_scale           (buffer_scale),
    .buffer_table           (buffer_table),
    .buffer_release         (buffer_release),
    .exchange_start         (exchange_start),
    .exchange_buffer        (exchange_buffer),
    .exchange_first         (exchange_first),
    .exchange_scale         (exchange_scale),
    .exchange_table         (exchange_table),
    .exchange_done          (exchange_done),
    .decoder_read           (decoder_read),
    .decoder_read_column    (decoder_read_column),
    .decoder_read_shift     (decoder_read_shift),
    .decoder_read_position  (decoder_read_position),
    .decoder_read_layer     (decoder_read_layer),
    .decoder_read_first     (decoder_read_first),
    .decoder_read_run_last  (decoder_read_run_last),
    .writeback_clear        (writeback_clear),
    .writeback_clear_column (writeback_clear_column),
    .run_ending             (run_ending),
    .readout_start          (readout_start),
    .readout_last_issue     (readout_last_issue),
    .phase_exchange         (phase_exchange),
    .phase_decoder          (phase_decoder),
    .phase_readout          (phase_readout)
  );

  // --------------------------------------------------------------------
  // Exchange unit
  // --------------------------------------------------------------------

  logic         exchange_post_read;
  logic [6:0]   exchange_post_read_column;
  logic         exchange_post_write;
  logic [6:0]   exchange_post_write_column;
  logic [191:0] exchange_post_write_data;
  logic [191:0] post_read_data;

  schio_exchange u_exchange (
    .clk                        (clk),
    .reset                      (reset),
    .scan_en                    (scan_en),
    .exchange_start             (exchange_start),
    .exchange_buffer            (exchange_buffer),
    .exchange_first             (exchange_first),
    .exchange_scale             (exchange_scale),
    .exchange_table             (exchange_table),
    .exchange_done              (exchange_done),
    .slot_read                  (slot_read),
    .slot_read_buffer           (slot_read_buffer),
    .slot_read_pair             (slot_read_pair),
    .slot_read_data             (slot_read_data),
    .exchange_post_read         (exchange_post_read),
    .exchange_post_read_column  (exchange_post_read_column),
    .post_read_data             (post_read_data),
    .exchange_post_write        (exchange_post_write),
    .exchange_post_write_column (exchange_post_write_column),
    .exchange_post_write_data   (exchange_post_write_data)
  );

  // --------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------

  logic         decoder_write;
  logic [6:0]   decoder_write_column;
  logic [191:0] decoder_write_data;

  schio_decoder u_decoder (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .read                   (decoder_read),
    .read_column            (decoder_read_column),
    .read_shift             (decoder_read_shift),
    .read_position          (decoder_read_position),
    .read_layer             (decoder_read_layer),
    .read_first             (decoder_read_first),
    .read_run_last          (decoder_read_run_last),
    .read_data              (post_read_data),
    .write                  (decoder_write),
    .write_column           (decoder_write_column),
    .write_data             (decoder_write_data),
    .writeback_clear        (writeback_clear),
    .writeback_clear_column (writeback_clear_column),
    .run_ending             (run_ending)
  );

  // --------------------------------------------------------------------
  // Posterior memory
  // --------------------------------------------------------------------

  logic       readout_read;
  logic [6:0] readout_read_column;

  schio_posterior_memory u_posterior_memory (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .phase_exchange        (phase_exchange),
    .phase_decoder         (phase_decoder),
    .phase_readout         (phase_readout),
    .exchange_read         (exchange_post_read),
    .exchange_read_column  (exchange_post_read_column),
    .exchange_write        (exchange_post_write),
    .exchange_write_column (exchange_post_write_column),
    .exchange_write_data   (exchange_post_write_data),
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
  // Output
  // --------------------------------------------------------------------

  schio_output u_output (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .readout_start       (readout_start),
    .readout_last_issue  (readout_last_issue),
    .readout_read        (readout_read),
    .readout_read_column (readout_read_column),
    .read_data           (post_read_data),
    .m_valid             (m_valid),
    .m_ready             (m_ready),
    .m_data              (m_data),
    .m_last              (m_last)
  );

endmodule
