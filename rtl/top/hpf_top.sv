// Arauca-HPF slice top
module hpf_top
  import hpf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   ing_tvalid,
  output logic                   ing_tready,
  input  logic [511:0]           ing_tdata,
  input  logic [63:0]            ing_tkeep,
  input  logic                   ing_tlast,

  output logic                   egr_tvalid,
  input  logic                   egr_tready,
  output logic [511:0]           egr_tdata,
  output logic [63:0]            egr_tkeep,
  output logic                   egr_tlast,
  output logic [1:0]             egr_verdict,
  output logic [15:0]            egr_tag,

  input  logic [263:0]           stat_in,
  output logic [263:0]           stat_out,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // resets
  logic          partition_rst_n;
  logic          core_reset;
  logic          ingress_port_reset;
  logic          egress_port_reset;
  logic          apb_reset;

  // ingress to dispatcher
  logic          beat_valid;
  logic [511:0]  beat_data;
  logic          beat_tlast;
  logic [6:0]    beat_bytes;
  logic          beat_take;
  logic          admit_first;
  logic          admit_beat;
  logic          ingress_boundary;
  logic          ingress_closed;

  // dispatch register
  logic [3:0]    dispatch_hdr_valid;
  logic          dispatch_hdr_first;
  logic          dispatch_hdr_tlast;
  logic [6:0]    dispatch_hdr_bytes;
  logic [5:0]    dispatch_hdr_id;
  logic [511:0]  dispatch_hdr_data;
  logic          dispatch_payload_valid;
  logic          ids_empty;

  // header bus stations, one for each lane
  logic [3:0]    station_hdr_valid;
  logic [3:0]    lane_hdr_first;
  logic [3:0]    lane_hdr_tlast;
  logic [6:0]    lane_hdr_bytes [4];
  logic [5:0]    lane_hdr_id [4];
  logic [511:0]  lane_hdr_data [4];

  // payload bus station
  logic          payload_valid;
  logic          payload_tlast;
  logic [6:0]    payload_bytes;
  logic [5:0]    payload_id;
  logic [511:0]  payload_data;

  // buffer and release
  logic          read_request;
  logic          read_issue;
  logic [8:0]    rows_read;
  logic          read_capture;
  logic [3:0]    read_sideband;
  logic [1023:0] read_data;
  logic          buffer_bist_active;
  logic          buffer_bist_done;
  logic [3:0]    buffer_bist_fail;
  logic [1023:0] buffer_bist_capture;
  logic [6:0]    id_released;

  // lanes
  logic [3:0]    slot_free;
  logic [3:0]    lane_fv_valid;
  logic [23:0]   lane_fv_id;
  logic [11:0]   lane_fv_status;
  logic [1023:0] lane_fv_data;
  logic [3:0]    lane_fv_credit;
  logic [3:0]    lane_cfg_done;
  logic [3:0]    lane_bist_done;
  logic [11:0]   lane_bist_fail;
  logic [3:0]    lane_idle;

  // filter
  logic [3:0]    filter_fv_valid;
  logic [23:0]   filter_fv_id;
  logic [11:0]   filter_fv_status;
  logic [1023:0] filter_fv_data;
  logic [3:0]    filter_fv_credit;
  logic          vd_valid;
  logic [5:0]    vd_id;
  logic [1:0]    vd_verdict;
  logic [15:0]   vd_tag;
  logic          filter_cfg_done;
  logic          filter_bist_done;
  logic [9:0]    filter_bist_fail;
  logic          filter_idle;

  // configuration
  logic          request;
  logic [15:2]   request_addr;
  logic [31:0]   request_wdata;
  logic          request_write;
  logic          acknowledge;
  logic [31:0]   response_rdata;
  logic          lane_cfg_valid;
  logic [9:0]    lane_cfg_addr;
  logic [31:0]   lane_cfg_wdata;
  logic          filter_cfg_valid;
  logic [12:0]   filter_cfg_addr;
  logic [31:0]   filter_cfg_wdata;
  logic          ingress_enable;
  logic          bist_start;
  logic          slice_idle;
  logic          bist_busy;
  logic          bist_finished;
  logic [25:0]   bist_fail;
  logic [31:0]   bist_cycles;
  logic          bist_run;

  // statistics bus between its stations
  logic [263:0]  stat_middle;

  hpf_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .core_reset      (core_reset),
    .ingress_port_reset (ingress_port_reset),
    .egress_port_reset (egress_port_reset),
    .apb_reset       (apb_reset)
  );

  hpf_ingress u_ingress (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .port_reset     (ingress_port_reset),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tlast      (ing_tlast),
    .ingress_enable (ingress_enable),
    .admit_first    (admit_first),
    .admit_beat     (admit_beat),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tlast     (beat_tlast),
    .beat_bytes     (beat_bytes),
    .beat_take      (beat_take),
    .at_boundary    (ingress_boundary),
    .closed         (ingress_closed)
  );

  hpf_dispatcher u_dispatcher (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tlast    (beat_tlast),
    .beat_bytes    (beat_bytes),
    .beat_take     (beat_take),
    .admit_first   (admit_first),
    .admit_beat    (admit_beat),
    .slot_free     (slot_free),
    .rows_read     (rows_read),
    .id_released   (id_released),
    .hdr_valid     (dispatch_hdr_valid),
    .hdr_first     (dispatch_hdr_first),
    .hdr_tlast     (dispatch_hdr_tlast),
    .hdr_bytes     (dispatch_hdr_bytes),
    .hdr_id        (dispatch_hdr_id),
    .hdr_data      (dispatch_hdr_data),
    .payload_valid (dispatch_payload_valid),
    .ids_empty     (ids_empty)
  );

  // header bus stations, one depth for all four lanes. Each lane has its
  // own copy, beside its header pins, so that no station flop drives the
  // pins of two lanes.
  hpf_station #(
    .CONTROL_BITS (1),
    .DATA_BITS    (527)
  ) u_lane0_header_station (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  (dispatch_hdr_valid[0]),
    .data_in     ({dispatch_hdr_first, dispatch_hdr_tlast, dispatch_hdr_bytes, dispatch_hdr_id, dispatch_hdr_data}),
    .control_out (station_hdr_valid[0]),
    .data_out    ({lane_hdr_first[0], lane_hdr_tlast[0], lane_hdr_bytes[0], lane_hdr_id[0], lane_hdr_data[0]})
  );

  hpf_station #(
    .CONTROL_BITS (1),
    .DATA_BITS    (527)
  ) u_lane1_header_station (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  (dispatch_hdr_valid[1]),
    .data_in     ({dispatch_hdr_first, dispatch_hdr_tlast, dispatch_hdr_bytes, dispatch_hdr_id, dispatch_hdr_data}),
    .control_out (station_hdr_valid[1]),
    .data_out    ({lane_hdr_first[1], lane_hdr_tlast[1], lane_hdr_bytes[1], lane_hdr_id[1], lane_hdr_data[1]})
  );

  hpf_station #(
    .CONTROL_BITS (1),
    .DATA_BITS    (527)
  ) u_lane2_header_station (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  (dispatch_hdr_valid[2]),
    .data_in     ({dispatch_hdr_first, dispatch_hdr_tlast, dispatch_hdr_bytes, dispatch_hdr_id, dispatch_hdr_data}),
    .control_out (station_hdr_valid[2]),
    .data_out    ({lane_hdr_first[2], lane_hdr_tlast[2], lane_hdr_bytes[2], lane_hdr_id[2], lane_hdr_data[2]})
  );

  hpf_station #(
    .CONTROL_BITS (1),
    .DATA_BITS    (527)
  ) u_lane3_header_station (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  (dispatch_hdr_valid[3]),
    .data_in     ({dispatch_hdr_first, dispatch_hdr_tlast, dispatch_hdr_bytes, dispatch_hdr_id, dispatch_hdr_data}),
    .control_out (station_hdr_valid[3]),
    .data_out    ({lane_hdr_first[3], lane_hdr_tlast[3], lane_hdr_bytes[3], lane_hdr_id[3], lane_hdr_data[3]})
  );

  // payload bus station on the way to the buffer
  hpf_station #(
    .CONTROL_BITS (1),
    .DATA_BITS    (526)
  ) u_payload_station (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  (dispatch_payload_valid),
    .data_in     ({dispatch_hdr_tlast, dispatch_hdr_bytes, dispatch_hdr_id, dispatch_hdr_data}),
    .control_out (payload_valid),
    .data_out    ({payload_tlast, payload_bytes, payload_id, payload_data})
  );

  // parser lanes
  hpf_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .hdr_valid  (station_hdr_valid[0]),
    .hdr_first  (lane_hdr_first[0]),
    .hdr_tlast  (lane_hdr_tlast[0]),
    .hdr_bytes  (lane_hdr_bytes[0]),
    .hdr_id     (lane_hdr_id[0]),
    .hdr_data   (lane_hdr_data[0]),
    .slot_free  (slot_free[0]),
    .fv_valid   (lane_fv_valid[0]),
    .fv_id      (lane_fv_id[5:0]),
    .fv_status  (lane_fv_status[2:0]),
    .fv_data    (lane_fv_data[255:0]),
    .fv_credit  (lane_fv_credit[0]),
    .cfg_valid  (lane_cfg_valid),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_done   (lane_cfg_done[0]),
    .bist_run   (bist_run),
    .bist_done  (lane_bist_done[0]),
    .bist_fail  (lane_bist_fail[2:0]),
    .idle       (lane_idle[0])
  );

  hpf_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .hdr_valid  (station_hdr_valid[1]),
    .hdr_first  (lane_hdr_first[1]),
    .hdr_tlast  (lane_hdr_tlast[1]),
    .hdr_bytes  (lane_hdr_bytes[1]),
    .hdr_id     (lane_hdr_id[1]),
    .hdr_data   (lane_hdr_data[1]),
    .slot_free  (slot_free[1]),
    .fv_valid   (lane_fv_valid[1]),
    .fv_id      (lane_fv_id[11:6]),
    .fv_status  (lane_fv_status[5:3]),
    .fv_data    (lane_fv_data[511:256]),
    .fv_credit  (lane_fv_credit[1]),
    .cfg_valid  (lane_cfg_valid),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_done   (lane_cfg_done[1]),
    .bist_run   (bist_run),
    .bist_done  (lane_bist_done[1]),
    .bist_fail  (lane_bist_fail[5:3]),
    .idle       (lane_idle[1])
  );

  hpf_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .hdr_valid  (station_hdr_valid[2]),
    .hdr_first  (lane_hdr_first[2]),
    .hdr_tlast  (lane_hdr_tlast[2]),
    .hdr_bytes  (lane_hdr_bytes[2]),
    .hdr_id     (lane_hdr_id[2]),
    .hdr_data   (lane_hdr_data[2]),
    .slot_free  (slot_free[2]),
    .fv_valid   (lane_fv_valid[2]),
    .fv_id      (lane_fv_id[17:12]),
    .fv_status  (lane_fv_status[8:6]),
    .fv_data    (lane_fv_data[767:512]),
    .fv_credit  (lane_fv_credit[2]),
    .cfg_valid  (lane_cfg_valid),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_done   (lane_cfg_done[2]),
    .bist_run   (bist_run),
    .bist_done  (lane_bist_done[2]),
    .bist_fail  (lane_bist_fail[8:6]),
    .idle       (lane_idle[2])
  );

  hpf_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .hdr_valid  (station_hdr_valid[3]),
    .hdr_first  (lane_hdr_first[3]),
    .hdr_tlast  (lane_hdr_tlast[3]),
    .hdr_bytes  (lane_hdr_bytes[3]),
    .hdr_id     (lane_hdr_id[3]),
    .hdr_data   (lane_hdr_data[3]),
    .slot_free  (slot_free[3]),
    .fv_valid   (lane_fv_valid[3]),
    .fv_id      (lane_fv_id[23:18]),
    .fv_status  (lane_fv_status[11:9]),
    .fv_data    (lane_fv_data[1023:768]),
    .fv_credit  (lane_fv_credit[3]),
    .cfg_valid  (lane_cfg_valid),
    .cfg_addr   (lane_cfg_addr),
    .cfg_wdata  (lane_cfg_wdata),
    .cfg_done   (lane_cfg_done[3]),
    .bist_run   (bist_run),
    .bist_done  (lane_bist_done[3]),
    .bist_fail  (lane_bist_fail[11:9]),
    .idle       (lane_idle[3])
  );
  // field vector stations, one each way per lane
  hpf_station #(
    .CONTROL_BITS (2),
    .DATA_BITS    (265)
  ) u_vector_station0 (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  ({filter_fv_credit[0], lane_fv_valid[0]}),
    .data_in     ({lane_fv_id[5:0], lane_fv_status[2:0], lane_fv_data[255:0]}),
    .control_out ({lane_fv_credit[0], filter_fv_valid[0]}),
    .data_out    ({filter_fv_id[5:0], filter_fv_status[2:0], filter_fv_data[255:0]})
  );

  hpf_station #(
    .CONTROL_BITS (2),
    .DATA_BITS    (265)
  ) u_vector_station1 (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  ({filter_fv_credit[1], lane_fv_valid[1]}),
    .data_in     ({lane_fv_id[11:6], lane_fv_status[5:3], lane_fv_data[511:256]}),
    .control_out ({lane_fv_credit[1], filter_fv_valid[1]}),
    .data_out    ({filter_fv_id[11:6], filter_fv_status[5:3], filter_fv_data[511:256]})
  );

  hpf_station #(
    .CONTROL_BITS (2),
    .DATA_BITS    (265)
  ) u_vector_station2 (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  ({filter_fv_credit[2], lane_fv_valid[2]}),
    .data_in     ({lane_fv_id[17:12], lane_fv_status[8:6], lane_fv_data[767:512]}),
    .control_out ({lane_fv_credit[2], filter_fv_valid[2]}),
    .data_out    ({filter_fv_id[17:12], filter_fv_status[8:6], filter_fv_data[767:512]})
  );

  hpf_station #(
    .CONTROL_BITS (2),
    .DATA_BITS    (265)
  ) u_vector_station3 (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .control_in  ({filter_fv_credit[3], lane_fv_valid[3]}),
    .data_in     ({lane_fv_id[23:18], lane_fv_status[11:9], lane_fv_data[1023:768]}),
    .control_out ({lane_fv_credit[3], filter_fv_valid[3]}),
    .data_out    ({filter_fv_id[23:18], filter_fv_status[11:9], filter_fv_data[1023:768]})
  );
  hpf_filter u_filter (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*LANE_CHAINS +: FILTER_CHAINS]),
    .scan_out   (scan_out[4*LANE_CHAINS +: FILTER_CHAINS]),
    .fv_valid   (filter_fv_valid),
    .fv_id      (filter_fv_id),
    .fv_status  (filter_fv_status),
    .fv_data    (filter_fv_data),
    .fv_credit  (filter_fv_credit),
    .vd_valid   (vd_valid),
    .vd_id      (vd_id),
    .vd_verdict (vd_verdict),
    .vd_tag     (vd_tag),
    .cfg_valid  (filter_cfg_valid),
    .cfg_addr   (filter_cfg_addr),
    .cfg_wdata  (filter_cfg_wdata),
    .cfg_done   (filter_cfg_done),
    .bist_run   (bist_run),
    .bist_done  (filter_bist_done),
    .bist_fail  (filter_bist_fail),
    .idle       (filter_idle)
  );

  hpf_buffer u_buffer (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .beat_valid    (payload_valid),
    .beat_tlast    (payload_tlast),
    .beat_data     (payload_data),
    .read_request  (read_request),
    .read_issue    (read_issue),
    .rows_read     (rows_read),
    .read_capture  (read_capture),
    .read_sideband (read_sideband),
    .read_data     (read_data),
    .bist_run      (bist_run),
    .bist_active   (buffer_bist_active),
    .bist_done     (buffer_bist_done),
    .bist_fail     (buffer_bist_fail),
    .bist_capture  (buffer_bist_capture)
  );

  hpf_release u_release (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .port_reset    (egress_port_reset),
    .scan_en       (scan_en),
    .vd_valid      (vd_valid),
    .vd_id         (vd_id),
    .vd_verdict    (vd_verdict),
    .vd_tag        (vd_tag),
    .last_valid    (payload_valid && payload_tlast),
    .last_id       (payload_id),
    .last_bytes    (payload_bytes),
    .read_request  (read_request),
    .read_issue    (read_issue),
    .read_capture  (read_capture),
    .read_sideband (read_sideband),
    .read_data     (read_data),
    .bist_active   (buffer_bist_active),
    .bist_capture  (buffer_bist_capture),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (egr_tready),
    .egr_tdata     (egr_tdata),
    .egr_tkeep     (egr_tkeep),
    .egr_tlast     (egr_tlast),
    .egr_verdict   (egr_verdict),
    .egr_tag       (egr_tag),
    .id_released   (id_released)
  );

  // statistics stations, one in the southern and one in the northern third
  hpf_stat_station u_stat_south (
    .core_clk (core_clk),
    .stat_in  (stat_in),
    .stat_out (stat_middle)
  );

  hpf_stat_station u_stat_north (
    .core_clk (core_clk),
    .stat_in  (stat_middle),
    .stat_out (stat_out)
  );

  hpf_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .apb_reset      (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset     (core_reset),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata)
  );

  hpf_config u_config (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .request          (request),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .request_write    (request_write),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .lane_cfg_valid   (lane_cfg_valid),
    .lane_cfg_addr    (lane_cfg_addr),
    .lane_cfg_wdata   (lane_cfg_wdata),
    .lane_cfg_done    (lane_cfg_done),
    .filter_cfg_valid (filter_cfg_valid),
    .filter_cfg_addr  (filter_cfg_addr),
    .filter_cfg_wdata (filter_cfg_wdata),
    .filter_cfg_done  (filter_cfg_done),
    .ingress_enable   (ingress_enable),
    .bist_start       (bist_start),
    .slice_idle       (slice_idle),
    .bist_busy        (bist_busy),
    .bist_finished    (bist_finished),
    .bist_fail        (bist_fail),
    .bist_cycles      (bist_cycles)
  );

  // report idle when no packet holds an ID and the port is between packets
  assign slice_idle = ids_empty && ingress_boundary && (lane_idle == 4'hF) && filter_idle;

  hpf_bist_control u_bist_control (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .bist_start     (bist_start),
    .slice_idle     (slice_idle),
    .ingress_closed (ingress_closed),
    .bist_run       (bist_run),
    .lane_done      (lane_bist_done),
    .lane_fail      (lane_bist_fail),
    .filter_done    (filter_bist_done),
    .filter_fail    (filter_bist_fail),
    .buffer_done    (buffer_bist_done),
    .buffer_fail    (buffer_bist_fail),
    .bist_busy      (bist_busy),
    .bist_finished  (bist_finished),
    .bist_fail      (bist_fail),
    .bist_cycles    (bist_cycles)
  );

  // The top's own chains are stitched by the scan insertion script.
  assign scan_out[SCAN_CHAINS-1:4*LANE_CHAINS+FILTER_CHAINS] = '0;

endmodule
