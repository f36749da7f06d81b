// Mianus-RANS adaptive order-1 rANS decoder slice.
module mianus_rans #(
  parameter int LANES = 4
) (
  // INPUT STREAM
  input  logic                     parser_clk,
  input  logic                     parser_rst_n,
  input  logic [31:0]              s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  // OUTPUT STREAM
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  output logic [31:0]              m_axis_tdata,
  output logic [3:0]               m_axis_tkeep,
  output logic [$clog2(LANES)-1:0] m_axis_tid,
  output logic [1:0]               m_axis_tuser,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,

  // TEST
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  localparam int LANE_WIDTH = $clog2(LANES);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // RESETS
  logic parser_reset_n;
  logic core_reset_n;

  reset_synchronizer u_parser_reset (
    .clock       (parser_clk),
    .reset_in_n  (parser_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (parser_reset_n)
  );

  reset_synchronizer u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // INPUT FIFO
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_mark;
  logic        fifo_halted;
  logic        decoder_pop;
  logic        refill_pop;

  input_fifo u_input_fifo (
    .write_clock   (parser_clk),
    .write_reset_n (parser_reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .read_clock    (core_clk),
    .read_reset_n  (core_reset_n),
    .read_pop      (decoder_pop | refill_pop),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data),
    .read_last     (fifo_last),
    .read_mark     (fifo_mark),
    .read_halted   (fifo_halted)
  );

  // PACKET DECODER
  logic                block_start;
  logic                header_last;
  logic                parser_stop;
  logic                block_done;
  logic                packer_busy;
  logic                status_request;
  logic [2:0]          status_code;
  logic [3:0]          alphabet_last;
  logic [3:0]          interval_log2;
  logic [LANES*24-1:0] segment_lengths;
  logic [127:0]        symbol_map;

  packet_decoder #(
    .LANES (LANES)
  ) u_packet_decoder (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last),
    .fifo_mark       (fifo_mark),
    .fifo_halted     (fifo_halted),
    .fifo_pop        (decoder_pop),
    .block_start     (block_start),
    .header_last     (header_last),
    .parser_stop     (parser_stop),
    .block_done      (block_done),
    .packer_busy     (packer_busy),
    .status_request  (status_request),
    .status_code     (status_code),
    .alphabet_last   (alphabet_last),
    .interval_log2   (interval_log2),
    .segment_lengths (segment_lengths),
    .symbol_map      (symbol_map)
  );

  // REFILL
  logic [LANES-1:0]      take_mask;
  logic [LANES*16-1:0]   window_words;
  logic                  window_ready;
  logic                  window_ready_after;
  logic                  underrun;
  logic [LANE_WIDTH-1:0] underrun_lane;

  refill_unit #(
    .LANES (LANES)
  ) u_refill (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .block_start        (block_start),
    .header_last        (header_last),
    .block_done         (block_done),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_last          (fifo_last),
    .fifo_halted        (fifo_halted),
    .fifo_pop           (refill_pop),
    .take_mask          (take_mask),
    .window_words       (window_words),
    .window_ready       (window_ready),
    .window_ready_after (window_ready_after),
    .underrun           (underrun),
    .underrun_lane      (underrun_lane)
  );

  // SEQUENCER
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0]      lane_need;
  logic [LANES-1:0]      lane_finishing;
  logic [LANES-1:0]      lane_request;
  logic [7:1]            phase;
  logic                  load_step;
  logic                  lanes_stop;
  logic                  uniform_start;
  logic                  rebuild_serve;
  logic                  engine_busy;
  logic                  packer_room;
  logic                  flush;
  logic [2:0]            flush_code;
  logic [LANE_WIDTH-1:0] flush_lane;

  round_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .block_start        (block_start),
    .stop_pending       (parser_stop),
    .block_done         (block_done),
    .lane_active        (lane_active),
    .lane_need          (lane_need),
    .lane_finishing     (lane_finishing),
    .lane_request       (lane_request),
    .phase              (phase),
    .load_step          (load_step),
    .lanes_stop         (lanes_stop),
    .take_mask          (take_mask),
    .window_ready       (window_ready),
    .window_ready_after (window_ready_after),
    .underrun           (underrun),
    .underrun_lane      (underrun_lane),
    .uniform_start      (uniform_start),
    .rebuild_serve      (rebuild_serve),
    .engine_busy        (engine_busy),
    .packer_room        (packer_room),
    .flush              (flush),
    .flush_code         (flush_code),
    .flush_lane         (flush_lane)
  );

  // REBUILD ENGINE
  logic [LANES*4-1:0]  request_context;
  logic [LANES*16-1:0] count_data;
  logic [LANES-1:0]    engine_finished;
  logic [LANES-1:0]    bus_select;
  logic                bus_slot_write;
  logic [8:0]          bus_slot_address;
  logic [31:0]         bus_slot_data;
  logic                bus_frequency_enable;
  logic                bus_frequency_write;
  logic [8:0]          bus_frequency_address;
  logic [31:0]         bus_frequency_data;

  rebuild_engine #(
    .LANES (LANES)
  ) u_rebuild (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .alphabet_last         (alphabet_last),
    .interval_log2         (interval_log2),
    .uniform_start         (uniform_start),
    .serve                 (rebuild_serve),
    .request               (lane_request),
    .request_context       (request_context),
    .count_data            (count_data),
    .busy                  (engine_busy),
    .finished              (engine_finished),
    .bus_select            (bus_select),
    .bus_slot_write        (bus_slot_write),
    .bus_slot_address      (bus_slot_address),
    .bus_slot_data         (bus_slot_data),
    .bus_frequency_enable  (bus_frequency_enable),
    .bus_frequency_write   (bus_frequency_write),
    .bus_frequency_address (bus_frequency_address),
    .bus_frequency_data    (bus_frequency_data)
  );

  // LANES
  logic [LANES-1:0]   push;
  logic [LANES*4-1:0] push_symbol;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane #(
      .LANES      (LANES),
      .LANE_INDEX (i)
    ) u_lane (
      .clock                    (core_clk),
      .reset_n                  (core_reset_n),
      .scan_en                  (scan_en),
      .phase                    (phase),
      .load_step                (load_step),
      .block_start              (block_start),
      .stop                     (lanes_stop),
      .segment_length           (segment_lengths[24*i +: 24]),
      .interval_log2            (interval_log2),
      .active                   (lane_active[i]),
      .need                     (lane_need[i]),
      .finishing                (lane_finishing[i]),
      .rebuild_request          (lane_request[i]),
      .rebuild_context          (request_context[4*i +: 4]),
      .take_mask                (take_mask),
      .window_words             (window_words),
      .push                     (push[i]),
      .push_symbol              (push_symbol[4*i +: 4]),
      .engine_select            (bus_select[i]),
      .engine_release           (engine_finished[i]),
      .engine_slot_write        (bus_slot_write),
      .engine_slot_address      (bus_slot_address),
      .engine_slot_data         (bus_slot_data),
      .engine_frequency_enable  (bus_frequency_enable),
      .engine_frequency_write   (bus_frequency_write),
      .engine_frequency_address (bus_frequency_address),
      .engine_frequency_data    (bus_frequency_data),
      .count_data               (count_data[16*i +: 16])
    );
  end

  // OUTPUT PACKER
  output_packer #(
    .LANES (LANES)
  ) u_packer (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .block_start    (block_start),
    .symbol_map     (symbol_map),
    .push           (push),
    .push_symbol    (push_symbol),
    .push_last      (lane_finishing),
    .flush          (flush),
    .flush_code     (flush_code),
    .flush_lane     (flush_lane),
    .status_request (status_request),
    .status_code    (status_code),
    .room           (packer_room),
    .busy           (packer_busy),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
