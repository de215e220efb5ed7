// CSI reconstructor top level
module csir_top (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            apb_clk,
  input  logic                            apb_rst_n,
  input  logic [63:0]                     report_tdata,
  input  logic [7:0]                      report_tkeep,
  input  logic                            report_tlast,
  input  logic                            report_tvalid,
  output logic                            report_tready,
  input  logic [7:0]                      request_tdata,
  input  logic                            request_tvalid,
  output logic                            request_tready,
  output logic [127:0]                    precoder_tdata,
  output logic                            precoder_tlast,
  output logic                            precoder_tvalid,
  input  logic                            precoder_tready,
  output logic [63:0]                     metric_tdata,
  output logic                            metric_tlast,
  output logic                            metric_tvalid,
  input  logic                            metric_tready,
  input  logic [7:0]                      apb_paddr,
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [31:0]                     apb_pwdata,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [csir_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [csir_pkg::SCAN_CHAINS-1:0] scan_out
);

  import csir_pkg::*;

  localparam int PART_CHAINS = PARTS * PART_SCAN_CHAINS;

  // Resets
  // Each end holds the core reset for CORE_RESET_HOLD cycles after its
  // synchronizer releases. Partition k takes the reset k + 2 edges after the
  // west end, so the hold must outlast the spine, or a short pulse would
  // release the ends while the far partitions still work on the dropped pass.
  localparam int CORE_RESET_HOLD = 16;

  logic core_sync_n;
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_core_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  reset_hold #(
    .CYCLES (CORE_RESET_HOLD)
  ) u_core_reset_hold (
    .clk       (core_clk),
    .rst_n_in  (core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Synchronize the core reset again at the east end, so that the reducer and
  // its metric port enter reset with the pin rather than eight spine stages
  // later
  logic east_sync_n;
  logic east_reset_n;

  reset_sync u_east_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (east_sync_n)
  );

  reset_hold #(
    .CYCLES (CORE_RESET_HOLD)
  ) u_east_reset_hold (
    .clk       (core_clk),
    .rst_n_in  (east_sync_n),
    .test_mode (test_mode),
    .rst_n_out (east_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Reset the core side of the crossing's handshakes with the APB side's, so
  // that a core reset never breaks a transfer in flight. Hold it until the
  // APB side has cleared its request at an apb_clk edge and that has crossed
  // (48 core cycles, about four APB periods), or the core would take the request
  // of the last sample again.
  localparam int APB_RESET_HOLD = 48;

  logic apb_core_sync_n;

  reset_sync u_apb_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_core_sync_n)
  );

  reset_hold #(
    .CYCLES (APB_RESET_HOLD)
  ) u_apb_core_reset_hold (
    .clk       (core_clk),
    .rst_n_in  (apb_core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (apb_core_reset_n)
  );

  // APB registers and crossing
  logic        apb_enable;
  logic [5:0]  apb_units;
  logic [5:0]  apb_k0;
  logic        apb_config_write;
  logic        apb_config_synced;
  logic        apb_core_ready;
  logic [15:0] apb_errors;
  logic        core_enable;
  logic [5:0]  core_units;
  logic [5:0]  core_k0;
  logic        core_ready;
  logic [15:0] core_errors;

  apb_registers u_apb_registers (
    .clk           (apb_clk),
    .rst_n         (apb_reset_n),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pslverr       (apb_pslverr),
    .pready        (apb_pready),
    .enable        (apb_enable),
    .units         (apb_units),
    .k0            (apb_k0),
    .config_write  (apb_config_write),
    .core_ready    (apb_core_ready),
    .config_synced (apb_config_synced),
    .errors        (apb_errors)
  );

  config_crossing u_config_crossing (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_reset_n),
    .apb_enable        (apb_enable),
    .apb_units         (apb_units),
    .apb_k0            (apb_k0),
    .apb_config_write  (apb_config_write),
    .apb_config_synced (apb_config_synced),
    .apb_core_ready    (apb_core_ready),
    .apb_errors        (apb_errors),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_apb_rst_n    (apb_core_reset_n),
    .core_enable       (core_enable),
    .core_units        (core_units),
    .core_k0           (core_k0),
    .core_ready        (core_ready),
    .core_errors       (core_errors)
  );

  // Report decoder and scheduler at the west end
  logic         admit;
  logic         header_valid;
  logic [4:0]   report_user;
  logic [4:0]   report_slot0;
  logic [4:0]   report_slot1;
  logic         report_rank2;
  logic [5:0]   report_units;
  logic [7:0]   report_tag;
  logic         report_drop;
  logic         report_good;
  logic [2:0]   word_select;
  logic [127:0] word_data;
  logic         pending;
  logic         pending_checked;
  logic [23:0]  slot_valid;
  logic [4:0]   slot_owner [SLOTS];
  logic         reading;
  logic [4:0]   reading_slot;

  // Report slice, which admits a report when the decoder would
  logic [63:0]  decoder_tdata;
  logic [7:0]   decoder_tkeep;
  logic         decoder_tlast;
  logic         decoder_tvalid;
  logic         decoder_tready;
  logic         decoder_admit;

  stream_slice #(
    .WIDTH            (72),
    .PACKET_ADMISSION (1'b1)
  ) u_report_slice (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .s_tdata  ({report_tkeep, report_tdata}),
    .s_tlast  (report_tlast),
    .s_tvalid (report_tvalid),
    .s_tready (report_tready),
    .m_tdata  ({decoder_tkeep, decoder_tdata}),
    .m_tlast  (decoder_tlast),
    .m_tvalid (decoder_tvalid),
    .m_tready (decoder_tready),
    .m_admit  (decoder_admit)
  );

  report_decoder u_decoder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .report_tdata  (decoder_tdata),
    .report_tkeep  (decoder_tkeep),
    .report_tlast  (decoder_tlast),
    .report_tvalid (decoder_tvalid),
    .report_tready (decoder_tready),
    .report_admit  (decoder_admit),
    .admit         (admit),
    .units         (core_units),
    .k0            (core_k0),
    .header_valid  (header_valid),
    .report_user   (report_user),
    .report_slot0  (report_slot0),
    .report_slot1  (report_slot1),
    .report_rank2  (report_rank2),
    .report_units  (report_units),
    .report_tag    (report_tag),
    .report_drop   (report_drop),
    .report_good   (report_good),
    .word_select   (word_select),
    .word_data     (word_data),
    .error_count   (core_errors)
  );

  // Spine source, stage outputs and westward returns
  logic         source_valid;
  logic [2:0]   source_op;
  logic [7:0]   source_addr;
  logic [127:0] source_data;
  logic         spine_reset_n [PARTS];
  logic         spine_valid [PARTS];
  logic [2:0]   spine_op [PARTS];
  logic [7:0]   spine_addr [PARTS];
  logic [127:0] spine_data [PARTS];
  logic [3:0]   done_count [PARTS];
  logic         row_freed_west [PARTS];
  logic         row_freed;

  report_scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .core_ready      (core_ready),
    .enable          (core_enable),
    .header_valid    (header_valid),
    .report_user     (report_user),
    .report_slot0    (report_slot0),
    .report_slot1    (report_slot1),
    .report_rank2    (report_rank2),
    .report_units    (report_units),
    .report_tag      (report_tag),
    .report_drop     (report_drop),
    .report_good     (report_good),
    .word_select     (word_select),
    .word_data       (word_data),
    .admit           (admit),
    .spine_valid     (source_valid),
    .spine_op        (source_op),
    .spine_addr      (source_addr),
    .spine_data      (source_data),
    .done_count      (done_count[0]),
    .row_freed       (row_freed_west[0]),
    .reading         (reading),
    .reading_slot    (reading_slot),
    .pending         (pending),
    .pending_checked (pending_checked),
    .slot_valid      (slot_valid),
    .slot_owner      (slot_owner)
  );

  // Readout controller at the west end of the south band
  logic         rdreq_valid [PARTS];
  logic [2:0]   rdreq_part [PARTS];
  logic [4:0]   rdreq_slot [PARTS];
  logic [2:0]   rdreq_unit [PARTS];
  logic [1:0]   rdreq_half [PARTS];
  logic         rdrsp_valid [PARTS];
  logic [127:0] rdrsp_data [PARTS];
  logic         south_valid [PARTS/2];
  logic [127:0] south_data [PARTS/2];

  // Request slice, which takes every request as a packet of one beat
  // It admits a request only while the controller is free and the precoder
  // slice holds no beat, so that a readout ends when its last beat has left
  // the pins.
  logic [7:0]   controller_request;
  logic         controller_request_valid;
  logic         controller_request_ready;
  logic         request_admit;
  logic         unused_request_last;

  assign request_admit = controller_request_ready && !precoder_tvalid;

  stream_slice #(
    .WIDTH            (8),
    .PACKET_ADMISSION (1'b1)
  ) u_request_slice (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .s_tdata  (request_tdata),
    .s_tlast  (1'b1),
    .s_tvalid (request_tvalid),
    .s_tready (request_tready),
    .m_tdata  (controller_request),
    .m_tlast  (unused_request_last),
    .m_tvalid (controller_request_valid),
    .m_tready (controller_request_ready),
    .m_admit  (request_admit)
  );

  logic [127:0] controller_tdata;
  logic         controller_tlast;
  logic         controller_tvalid;
  logic         controller_tready;

  readout_controller u_readout (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .request_tdata   (controller_request),
    .request_tvalid  (controller_request_valid),
    .request_tready  (controller_request_ready),
    .precoder_tdata  (controller_tdata),
    .precoder_tlast  (controller_tlast),
    .precoder_tvalid (controller_tvalid),
    .precoder_tready (controller_tready),
    .slot_valid      (slot_valid),
    .slot_owner      (slot_owner),
    .header_valid    (header_valid),
    .pending         (pending),
    .pending_checked (pending_checked),
    .pending_user    (report_user),
    .pending_slot0   (report_slot0),
    .pending_slot1   (report_slot1),
    .pending_rank2   (report_rank2),
    .reading         (reading),
    .reading_slot    (reading_slot),
    .rdreq_valid     (rdreq_valid[0]),
    .rdreq_part      (rdreq_part[0]),
    .rdreq_slot      (rdreq_slot[0]),
    .rdreq_unit      (rdreq_unit[0]),
    .rdreq_half      (rdreq_half[0]),
    .rdrsp_valid     (rdrsp_valid[0] | rdrsp_valid[1] | south_valid[1]),
    .rdrsp_data      (rdrsp_data[0] | rdrsp_data[1] | south_data[1])
  );

  // Precoder slice
  stream_slice #(
    .WIDTH (128)
  ) u_precoder_slice (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .s_tdata  (controller_tdata),
    .s_tlast  (controller_tlast),
    .s_tvalid (controller_tvalid),
    .s_tready (controller_tready),
    .m_tdata  (precoder_tdata),
    .m_tlast  (precoder_tlast),
    .m_tvalid (precoder_tvalid),
    .m_tready (precoder_tready),
    .m_admit  (1'b0)
  );

  // Partitions 0 and 1 share the controller's request register
  assign rdreq_valid[1] = rdreq_valid[0];
  assign rdreq_part[1] = rdreq_part[0];
  assign rdreq_slot[1] = rdreq_slot[0];
  assign rdreq_unit[1] = rdreq_unit[0];
  assign rdreq_half[1] = rdreq_half[0];
  assign south_valid[0] = 1'b0;
  assign south_data[0] = 128'd0;

  // South band, one register stage for every two partitions (350 um). Partitions 0 and 1 sit next to
  // the controller, which keeps the first beat within its latency budget.
  for (genvar j = 1; j < PARTS / 2; j++) begin : g_south
    logic         east_valid;
    logic [127:0] east_data;

    if (j == PARTS / 2 - 1) begin : g_end
      assign east_valid = 1'b0;
      assign east_data = 128'd0;
    end else begin : g_next
      assign east_valid = south_valid[j + 1];
      assign east_data = south_data[j + 1];
    end

    readout_stage u_stage (
      .clk                (core_clk),
      .rst_n              (spine_reset_n[2 * j]),
      .west_req_valid     (rdreq_valid[2 * j - 2]),
      .west_req_part      (rdreq_part[2 * j - 2]),
      .west_req_slot      (rdreq_slot[2 * j - 2]),
      .west_req_unit      (rdreq_unit[2 * j - 2]),
      .west_req_half      (rdreq_half[2 * j - 2]),
      .east_req_valid     (rdreq_valid[2 * j]),
      .east_req_part      (rdreq_part[2 * j]),
      .east_req_slot      (rdreq_slot[2 * j]),
      .east_req_unit      (rdreq_unit[2 * j]),
      .east_req_half      (rdreq_half[2 * j]),
      .east_rsp_valid     (east_valid),
      .east_rsp_data      (east_data),
      .part_rsp_valid     ({rdrsp_valid[2 * j + 1], rdrsp_valid[2 * j]}),
      .part_rsp_data_even (rdrsp_data[2 * j]),
      .part_rsp_data_odd  (rdrsp_data[2 * j + 1]),
      .west_rsp_valid     (south_valid[j]),
      .west_rsp_data      (south_data[j])
    );

    assign rdreq_valid[2 * j + 1] = rdreq_valid[2 * j];
    assign rdreq_part[2 * j + 1] = rdreq_part[2 * j];
    assign rdreq_slot[2 * j + 1] = rdreq_slot[2 * j];
    assign rdreq_unit[2 * j + 1] = rdreq_unit[2 * j];
    assign rdreq_half[2 * j + 1] = rdreq_half[2 * j];
  end

  // Spine and chain stages, west to east
  logic        part_valid [PARTS];
  logic        part_kind [PARTS];
  logic [5:0]  part_tag [PARTS];
  logic [25:0] part_value [PARTS];
  logic        copy_done [PARTS];
  logic        chain_valid [PARTS];
  logic        chain_kind [PARTS];
  logic [5:0]  chain_tag [PARTS];
  logic [28:0] chain_sum [PARTS];

  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic         west_reset_n;
    logic         west_valid;
    logic [2:0]   west_op;
    logic [7:0]   west_addr;
    logic [127:0] west_data;
    logic [3:0]   east_done_count;
    logic         east_row_freed;
    logic         west_chain_valid;
    logic         west_chain_kind;
    logic [5:0]   west_chain_tag;
    logic [28:0]  west_chain_sum;

    if (k == 0) begin : g_west_end
      assign west_reset_n = core_reset_n;
      assign west_valid = source_valid;
      assign west_op = source_op;
      assign west_addr = source_addr;
      assign west_data = source_data;
      assign west_chain_valid = 1'b0;
      assign west_chain_kind = 1'b0;
      assign west_chain_tag = 6'd0;
      assign west_chain_sum = 29'd0;
    end else begin : g_west_link
      assign west_reset_n = spine_reset_n[k - 1];
      assign west_valid = spine_valid[k - 1];
      assign west_op = spine_op[k - 1];
      assign west_addr = spine_addr[k - 1];
      assign west_data = spine_data[k - 1];
      assign west_chain_valid = chain_valid[k - 1];
      assign west_chain_kind = chain_kind[k - 1];
      assign west_chain_tag = chain_tag[k - 1];
      assign west_chain_sum = chain_sum[k - 1];
    end

    if (k == PARTS - 1) begin : g_east_end
      assign east_done_count = 4'd0;
      assign east_row_freed = row_freed;
    end else begin : g_east_link
      assign east_done_count = done_count[k + 1];
      assign east_row_freed = row_freed_west[k + 1];
    end

    spine_stage u_spine (
      .clk             (core_clk),
      .west_reset_n    (west_reset_n),
      .west_valid      (west_valid),
      .west_op         (west_op),
      .west_addr       (west_addr),
      .west_data       (west_data),
      .east_reset_n    (spine_reset_n[k]),
      .east_valid      (spine_valid[k]),
      .east_op         (spine_op[k]),
      .east_addr       (spine_addr[k]),
      .east_data       (spine_data[k]),
      .copy_done       (copy_done[k]),
      .east_done_count (east_done_count),
      .west_done_count (done_count[k]),
      .east_row_freed  (east_row_freed),
      .west_row_freed  (row_freed_west[k])
    );

    chain_stage #(
      .FIRST (k == 0)
    ) u_chain (
      .clk        (core_clk),
      .rst_n      (spine_reset_n[k]),
      .west_valid (west_chain_valid),
      .west_kind  (west_chain_kind),
      .west_tag   (west_chain_tag),
      .west_value (west_chain_sum),
      .part_valid (part_valid[k]),
      .part_kind  (part_kind[k]),
      .part_tag   (part_tag[k]),
      .part_value (part_value[k]),
      .east_valid (chain_valid[k]),
      .east_kind  (chain_kind[k]),
      .east_tag   (chain_tag[k]),
      .east_value (chain_sum[k])
    );
  end

  // Partitions, partition k owning units 5k to 5k+4
  csir_part u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[0]),
    .part_index  (3'd0),
    .spine_valid (spine_valid[0]),
    .spine_op    (spine_op[0]),
    .spine_addr  (spine_addr[0]),
    .spine_data  (spine_data[0]),
    .chain_valid (part_valid[0]),
    .chain_kind  (part_kind[0]),
    .chain_tag   (part_tag[0]),
    .chain_value (part_value[0]),
    .copy_done   (copy_done[0]),
    .rdreq_valid (rdreq_valid[0]),
    .rdreq_part  (rdreq_part[0]),
    .rdreq_slot  (rdreq_slot[0]),
    .rdreq_unit  (rdreq_unit[0]),
    .rdreq_half  (rdreq_half[0]),
    .rdrsp_valid (rdrsp_valid[0]),
    .rdrsp_data  (rdrsp_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  csir_part u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[1]),
    .part_index  (3'd1),
    .spine_valid (spine_valid[1]),
    .spine_op    (spine_op[1]),
    .spine_addr  (spine_addr[1]),
    .spine_data  (spine_data[1]),
    .chain_valid (part_valid[1]),
    .chain_kind  (part_kind[1]),
    .chain_tag   (part_tag[1]),
    .chain_value (part_value[1]),
    .copy_done   (copy_done[1]),
    .rdreq_valid (rdreq_valid[1]),
    .rdreq_part  (rdreq_part[1]),
    .rdreq_slot  (rdreq_slot[1]),
    .rdreq_unit  (rdreq_unit[1]),
    .rdreq_half  (rdreq_half[1]),
    .rdrsp_valid (rdrsp_valid[1]),
    .rdrsp_data  (rdrsp_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  csir_part u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[2]),
    .part_index  (3'd2),
    .spine_valid (spine_valid[2]),
    .spine_op    (spine_op[2]),
    .spine_addr  (spine_addr[2]),
    .spine_data  (spine_data[2]),
    .chain_valid (part_valid[2]),
    .chain_kind  (part_kind[2]),
    .chain_tag   (part_tag[2]),
    .chain_value (part_value[2]),
    .copy_done   (copy_done[2]),
    .rdreq_valid (rdreq_valid[2]),
    .rdreq_part  (rdreq_part[2]),
    .rdreq_slot  (rdreq_slot[2]),
    .rdreq_unit  (rdreq_unit[2]),
    .rdreq_half  (rdreq_half[2]),
    .rdrsp_valid (rdrsp_valid[2]),
    .rdrsp_data  (rdrsp_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  csir_part u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[3]),
    .part_index  (3'd3),
    .spine_valid (spine_valid[3]),
    .spine_op    (spine_op[3]),
    .spine_addr  (spine_addr[3]),
    .spine_data  (spine_data[3]),
    .chain_valid (part_valid[3]),
    .chain_kind  (part_kind[3]),
    .chain_tag   (part_tag[3]),
    .chain_value (part_value[3]),
    .copy_done   (copy_done[3]),
    .rdreq_valid (rdreq_valid[3]),
    .rdreq_part  (rdreq_part[3]),
    .rdreq_slot  (rdreq_slot[3]),
    .rdreq_unit  (rdreq_unit[3]),
    .rdreq_half  (rdreq_half[3]),
    .rdrsp_valid (rdrsp_valid[3]),
    .rdrsp_data  (rdrsp_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  csir_part u_part4 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[4]),
    .part_index  (3'd4),
    .spine_valid (spine_valid[4]),
    .spine_op    (spine_op[4]),
    .spine_addr  (spine_addr[4]),
    .spine_data  (spine_data[4]),
    .chain_valid (part_valid[4]),
    .chain_kind  (part_kind[4]),
    .chain_tag   (part_tag[4]),
    .chain_value (part_value[4]),
    .copy_done   (copy_done[4]),
    .rdreq_valid (rdreq_valid[4]),
    .rdreq_part  (rdreq_part[4]),
    .rdreq_slot  (rdreq_slot[4]),
    .rdreq_unit  (rdreq_unit[4]),
    .rdreq_half  (rdreq_half[4]),
    .rdrsp_valid (rdrsp_valid[4]),
    .rdrsp_data  (rdrsp_data[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[4 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  csir_part u_part5 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[5]),
    .part_index  (3'd5),
    .spine_valid (spine_valid[5]),
    .spine_op    (spine_op[5]),
    .spine_addr  (spine_addr[5]),
    .spine_data  (spine_data[5]),
    .chain_valid (part_valid[5]),
    .chain_kind  (part_kind[5]),
    .chain_tag   (part_tag[5]),
    .chain_value (part_value[5]),
    .copy_done   (copy_done[5]),
    .rdreq_valid (rdreq_valid[5]),
    .rdreq_part  (rdreq_part[5]),
    .rdreq_slot  (rdreq_slot[5]),
    .rdreq_unit  (rdreq_unit[5]),
    .rdreq_half  (rdreq_half[5]),
    .rdrsp_valid (rdrsp_valid[5]),
    .rdrsp_data  (rdrsp_data[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[5 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  csir_part u_part6 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[6]),
    .part_index  (3'd6),
    .spine_valid (spine_valid[6]),
    .spine_op    (spine_op[6]),
    .spine_addr  (spine_addr[6]),
    .spine_data  (spine_data[6]),
    .chain_valid (part_valid[6]),
    .chain_kind  (part_kind[6]),
    .chain_tag   (part_tag[6]),
    .chain_value (part_value[6]),
    .copy_done   (copy_done[6]),
    .rdreq_valid (rdreq_valid[6]),
    .rdreq_part  (rdreq_part[6]),
    .rdreq_slot  (rdreq_slot[6]),
    .rdreq_unit  (rdreq_unit[6]),
    .rdreq_half  (rdreq_half[6]),
    .rdrsp_valid (rdrsp_valid[6]),
    .rdrsp_data  (rdrsp_data[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[6 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[6 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  csir_part u_part7 (
    .core_clk    (core_clk),
    .core_rst_n  (spine_reset_n[7]),
    .part_index  (3'd7),
    .spine_valid (spine_valid[7]),
    .spine_op    (spine_op[7]),
    .spine_addr  (spine_addr[7]),
    .spine_data  (spine_data[7]),
    .chain_valid (part_valid[7]),
    .chain_kind  (part_kind[7]),
    .chain_tag   (part_tag[7]),
    .chain_value (part_value[7]),
    .copy_done   (copy_done[7]),
    .rdreq_valid (rdreq_valid[7]),
    .rdreq_part  (rdreq_part[7]),
    .rdreq_slot  (rdreq_slot[7]),
    .rdreq_unit  (rdreq_unit[7]),
    .rdreq_half  (rdreq_half[7]),
    .rdrsp_valid (rdrsp_valid[7]),
    .rdrsp_data  (rdrsp_data[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out    (scan_out[7 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // Reducer at the east end, behind eight chain and spine stages
  logic [63:0]  reducer_tdata;
  logic         reducer_tlast;
  logic         reducer_tvalid;
  logic         reducer_tready;

  reducer u_reducer (
    .clk           (core_clk),
    .rst_n         (east_reset_n),
    .scan_en       (scan_en),
    .chain_valid   (chain_valid[PARTS - 1]),
    .chain_kind    (chain_kind[PARTS - 1]),
    .chain_tag     (chain_tag[PARTS - 1]),
    .chain_value   (chain_sum[PARTS - 1]),
    .spine_valid   (spine_valid[PARTS - 1]),
    .spine_op      (spine_op[PARTS - 1]),
    .spine_data    (spine_data[PARTS - 1][29:0]),
    .metric_tdata  (reducer_tdata),
    .metric_tlast  (reducer_tlast),
    .metric_tvalid (reducer_tvalid),
    .metric_tready (reducer_tready),
    .row_freed     (row_freed)
  );

  // Metric slice, on the reducer's reset
  stream_slice #(
    .WIDTH (64)
  ) u_metric_slice (
    .clk      (core_clk),
    .rst_n    (east_reset_n),
    .s_tdata  (reducer_tdata),
    .s_tlast  (reducer_tlast),
    .s_tvalid (reducer_tvalid),
    .s_tready (reducer_tready),
    .m_tdata  (metric_tdata),
    .m_tlast  (metric_tlast),
    .m_tvalid (metric_tvalid),
    .m_tready (metric_tready),
    .m_admit  (1'b0)
  );

  // Top chains stay open until the flow stitches them
  logic [SCAN_CHAINS-PART_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in[SCAN_CHAINS-1:PART_CHAINS];
  assign scan_out[SCAN_CHAINS-1:PART_CHAINS] = '0;

endmodule
