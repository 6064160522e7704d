// Drift compensator top: four beamlet partitions, the row buffer, the mosaic assembler and the register block.
module drift_compensator (
  input  wire        clk,
  input  wire        rst_n,
  // detector streams
  input  wire        det0_valid,
  input  wire [63:0] det0_data,
  input  wire        det0_line_start,
  input  wire        det0_subfield_end,
  input  wire        det1_valid,
  input  wire [63:0] det1_data,
  input  wire        det1_line_start,
  input  wire        det1_subfield_end,
  input  wire        det2_valid,
  input  wire [63:0] det2_data,
  input  wire        det2_line_start,
  input  wire        det2_subfield_end,
  input  wire        det3_valid,
  input  wire [63:0] det3_data,
  input  wire        det3_line_start,
  input  wire        det3_subfield_end,
  // mosaic output
  output wire        mosaic_valid,
  input  wire        mosaic_ready,
  output wire [63:0] mosaic_data,
  output wire        mosaic_row_start,
  output wire        mosaic_row_end,
  output wire        mosaic_header,
  // register port
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  // test
  input  wire        scan_enable,
  input  wire        scan_mode,
  input  wire [39:0] scan_in,
  output wire [39:0] scan_out
);

  // RESETS
  wire rst;
  wire reg_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst)
  );

  // REGISTER PORT
  wire        request;
  wire        bundle_write;
  wire [15:0] bundle_address;
  wire [31:0] bundle_wdata;
  wire        acknowledge;
  wire [31:0] read_data;

  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .bundle_write   (bundle_write),
    .bundle_address (bundle_address),
    .bundle_wdata   (bundle_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  // REGISTER BANK
  wire [3:0]   cfg_valid;
  wire         cfg_write;
  wire [7:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_done;
  wire [127:0] cfg_rdata;
  wire         row_active;
  wire         misaligned_row;
  wire         row_sent;
  wire [7:0]   fill;
  wire [14:0]  row_length;
  wire [4:0]   plan_beamlet;
  wire         plan_grant;
  wire [8:0]   beamlet_first;
  wire [9:0]   beamlet_width;
  wire [13:0]  beamlet_column;

  register_bank u_register_bank (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_enable),
    .request        (request),
    .bundle_write   (bundle_write),
    .bundle_address (bundle_address),
    .bundle_wdata   (bundle_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .row_active     (row_active),
    .misaligned_row (misaligned_row),
    .row_sent       (row_sent),
    .fill           (fill),
    .row_length     (row_length),
    .plan_beamlet   (plan_beamlet),
    .plan_grant     (plan_grant),
    .beamlet_first  (beamlet_first),
    .beamlet_width  (beamlet_width),
    .beamlet_column (beamlet_column)
  );

  // PARTITIONS
  wire [3:0]    pix_valid;
  wire [3:0]    pix_ready;
  wire [255:0]  pix_data;
  wire [3:0]    pix_line_end;
  wire [3:0]    pix_line_first;
  wire [3:0]    est_valid;
  wire [3:0]    est_ready;
  wire [127:0]  est_data;
  wire [3:0]    write_request;
  wire [3:0]    write_pair;
  wire [27:0]   write_address;
  wire [1023:0] write_data;
  wire [3:0]    write_grant;
  wire [7:0]    line_full;
  wire [7:0]    line_first;
  wire [7:0]    line_release;

  // Partition 0
  wire        group0_rst_n;
  wire        group0_valid;
  wire [63:0] group0_data;
  wire        group0_line_start;
  wire        group0_subfield_end;
  wire        group0_cfg_valid;
  wire        group0_cfg_write;
  wire [7:0]  group0_cfg_addr;
  wire [31:0] group0_cfg_wdata;

  stream_pipeline u_pipeline0 (
    .clk                (clk),
    .core_rst           (rst),
    .det_valid          (det0_valid),
    .det_data           (det0_data),
    .det_line_start     (det0_line_start),
    .det_subfield_end   (det0_subfield_end),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .group_rst_n        (group0_rst_n),
    .group_valid        (group0_valid),
    .group_data         (group0_data),
    .group_line_start   (group0_line_start),
    .group_subfield_end (group0_subfield_end),
    .group_cfg_valid    (group0_cfg_valid),
    .group_cfg_write    (group0_cfg_write),
    .group_cfg_addr     (group0_cfg_addr),
    .group_cfg_wdata    (group0_cfg_wdata)
  );

  beamlet_group u_group0 (
    .clk             (clk),
    .rst_n           (group0_rst_n),
    .in_valid        (group0_valid),
    .in_data         (group0_data),
    .in_line_start   (group0_line_start),
    .in_subfield_end (group0_subfield_end),
    .pix_valid       (pix_valid[0]),
    .pix_ready       (pix_ready[0]),
    .pix_data        (pix_data[63:0]),
    .pix_line_end    (pix_line_end[0]),
    .pix_line_first  (pix_line_first[0]),
    .est_valid       (est_valid[0]),
    .est_ready       (est_ready[0]),
    .est_data        (est_data[31:0]),
    .cfg_valid       (group0_cfg_valid),
    .cfg_write       (group0_cfg_write),
    .cfg_addr        (group0_cfg_addr),
    .cfg_wdata       (group0_cfg_wdata),
    .cfg_rdata       (cfg_rdata[31:0]),
    .cfg_done        (cfg_done[0]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  line_packer u_packer0 (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_enable),
    .pix_valid      (pix_valid[0]),
    .pix_ready      (pix_ready[0]),
    .pix_data       (pix_data[63:0]),
    .pix_line_end   (pix_line_end[0]),
    .pix_line_first (pix_line_first[0]),
    .write_request  (write_request[0]),
    .write_pair     (write_pair[0]),
    .write_address  (write_address[6:0]),
    .write_data     (write_data[255:0]),
    .write_grant    (write_grant[0]),
    .line_full      (line_full[1:0]),
    .line_first     (line_first[1:0]),
    .line_release   (line_release[1:0])
  );

  // Partition 1
  wire        group1_rst_n;
  wire        group1_valid;
  wire [63:0] group1_data;
  wire        group1_line_start;
  wire        group1_subfield_end;
  wire        group1_cfg_valid;
  wire        group1_cfg_write;
  wire [7:0]  group1_cfg_addr;
  wire [31:0] group1_cfg_wdata;

  stream_pipeline u_pipeline1 (
    .clk                (clk),
    .core_rst           (rst),
    .det_valid          (det1_valid),
    .det_data           (det1_data),
    .det_line_start     (det1_line_start),
    .det_subfield_end   (det1_subfield_end),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .group_rst_n        (group1_rst_n),
    .group_valid        (group1_valid),
    .group_data         (group1_data),
    .group_line_start   (group1_line_start),
    .group_subfield_end (group1_subfield_end),
    .group_cfg_valid    (group1_cfg_valid),
    .group_cfg_write    (group1_cfg_write),
    .group_cfg_addr     (group1_cfg_addr),
    .group_cfg_wdata    (group1_cfg_wdata)
  );

  beamlet_group u_group1 (
    .clk             (clk),
    .rst_n           (group1_rst_n),
    .in_valid        (group1_valid),
    .in_data         (group1_data),
    .in_line_start   (group1_line_start),
    .in_subfield_end (group1_subfield_end),
    .pix_valid       (pix_valid[1]),
    .pix_ready       (pix_ready[1]),
    .pix_data        (pix_data[127:64]),
    .pix_line_end    (pix_line_end[1]),
    .pix_line_first  (pix_line_first[1]),
    .est_valid       (est_valid[1]),
    .est_ready       (est_ready[1]),
    .est_data        (est_data[63:32]),
    .cfg_valid       (group1_cfg_valid),
    .cfg_write       (group1_cfg_write),
    .cfg_addr        (group1_cfg_addr),
    .cfg_wdata       (group1_cfg_wdata),
    .cfg_rdata       (cfg_rdata[63:32]),
    .cfg_done        (cfg_done[1]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  line_packer u_packer1 (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_enable),
    .pix_valid      (pix_valid[1]),
    .pix_ready      (pix_ready[1]),
    .pix_data       (pix_data[127:64]),
    .pix_line_end   (pix_line_end[1]),
    .pix_line_first (pix_line_first[1]),
    .write_request  (write_request[1]),
    .write_pair     (write_pair[1]),
    .write_address  (write_address[13:7]),
    .write_data     (write_data[511:256]),
    .write_grant    (write_grant[1]),
    .line_full      (line_full[3:2]),
    .line_first     (line_first[3:2]),
    .line_release   (line_release[3:2])
  );

  // Partition 2
  wire        group2_rst_n;
  wire        group2_valid;
  wire [63:0] group2_data;
  wire        group2_line_start;
  wire        group2_subfield_end;
  wire        group2_cfg_valid;
  wire        group2_cfg_write;
  wire [7:0]  group2_cfg_addr;
  wire [31:0] group2_cfg_wdata;

  stream_pipeline u_pipeline2 (
    .clk                (clk),
    .core_rst           (rst),
    .det_valid          (det2_valid),
    .det_data           (det2_data),
    .det_line_start     (det2_line_start),
    .det_subfield_end   (det2_subfield_end),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .group_rst_n        (group2_rst_n),
    .group_valid        (group2_valid),
    .group_data         (group2_data),
    .group_line_start   (group2_line_start),
    .group_subfield_end (group2_subfield_end),
    .group_cfg_valid    (group2_cfg_valid),
    .group_cfg_write    (group2_cfg_write),
    .group_cfg_addr     (group2_cfg_addr),
    .group_cfg_wdata    (group2_cfg_wdata)
  );

  beamlet_group u_group2 (
    .clk             (clk),
    .rst_n           (group2_rst_n),
    .in_valid        (group2_valid),
    .in_data         (group2_data),
    .in_line_start   (group2_line_start),
    .in_subfield_end (group2_subfield_end),
    .pix_valid       (pix_valid[2]),
    .pix_ready       (pix_ready[2]),
    .pix_data        (pix_data[191:128]),
    .pix_line_end    (pix_line_end[2]),
    .pix_line_first  (pix_line_first[2]),
    .est_valid       (est_valid[2]),
    .est_ready       (est_ready[2]),
    .est_data        (est_data[95:64]),
    .cfg_valid       (group2_cfg_valid),
    .cfg_write       (group2_cfg_write),
    .cfg_addr        (group2_cfg_addr),
    .cfg_wdata       (group2_cfg_wdata),
    .cfg_rdata       (cfg_rdata[95:64]),
    .cfg_done        (cfg_done[2]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  line_packer u_packer2 (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_enable),
    .pix_valid      (pix_valid[2]),
    .pix_ready      (pix_ready[2]),
    .pix_data       (pix_data[191:128]),
    .pix_line_end   (pix_line_end[2]),
    .pix_line_first (pix_line_first[2]),
    .write_request  (write_request[2]),
    .write_pair     (write_pair[2]),
    .write_address  (write_address[20:14]),
    .write_data     (write_data[767:512]),
    .write_grant    (write_grant[2]),
    .line_full      (line_full[5:4]),
    .line_first     (line_first[5:4]),
    .line_release   (line_release[5:4])
  );

  // Partition 3
  wire        group3_rst_n;
  wire        group3_valid;
  wire [63:0] group3_data;
  wire        group3_line_start;
  wire        group3_subfield_end;
  wire        group3_cfg_valid;
  wire        group3_cfg_write;
  wire [7:0]  group3_cfg_addr;
  wire [31:0] group3_cfg_wdata;

  stream_pipeline u_pipeline3 (
    .clk                (clk),
    .core_rst           (rst),
    .det_valid          (det3_valid),
    .det_data           (det3_data),
    .det_line_start     (det3_line_start),
    .det_subfield_end   (det3_subfield_end),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .group_rst_n        (group3_rst_n),
    .group_valid        (group3_valid),
    .group_data         (group3_data),
    .group_line_start   (group3_line_start),
    .group_subfield_end (group3_subfield_end),
    .group_cfg_valid    (group3_cfg_valid),
    .group_cfg_write    (group3_cfg_write),
    .group_cfg_addr     (group3_cfg_addr),
    .group_cfg_wdata    (group3_cfg_wdata)
  );

  beamlet_group u_group3 (
    .clk             (clk),
    .rst_n           (group3_rst_n),
    .in_valid        (group3_valid),
    .in_data         (group3_data),
    .in_line_start   (group3_line_start),
    .in_subfield_end (group3_subfield_end),
    .pix_valid       (pix_valid[3]),
    .pix_ready       (pix_ready[3]),
    .pix_data        (pix_data[255:192]),
    .pix_line_end    (pix_line_end[3]),
    .pix_line_first  (pix_line_first[3]),
    .est_valid       (est_valid[3]),
    .est_ready       (est_ready[3]),
    .est_data        (est_data[127:96]),
    .cfg_valid       (group3_cfg_valid),
    .cfg_write       (group3_cfg_write),
    .cfg_addr        (group3_cfg_addr),
    .cfg_wdata       (group3_cfg_wdata),
    .cfg_rdata       (cfg_rdata[127:96]),
    .cfg_done        (cfg_done[3]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  line_packer u_packer3 (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_enable),
    .pix_valid      (pix_valid[3]),
    .pix_ready      (pix_ready[3]),
    .pix_data       (pix_data[255:192]),
    .pix_line_end   (pix_line_end[3]),
    .pix_line_first (pix_line_first[3]),
    .write_request  (write_request[3]),
    .write_pair     (write_pair[3]),
    .write_address  (write_address[27:21]),
    .write_data     (write_data[1023:768]),
    .write_grant    (write_grant[3]),
    .line_full      (line_full[7:6]),
    .line_first     (line_first[7:6]),
    .line_release   (line_release[7:6])
  );

  // ROW BUFFER
  wire         read_request;
  wire         read_pair;
  wire         read_side;
  wire [7:0]   read_address;
  wire         read_grant;
  wire [255:0] row_data;

  row_buffer u_row_buffer (
    .clk           (clk),
    .write_request (write_request),
    .write_pair    (write_pair),
    .write_address (write_address),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .read_request  (read_request),
    .read_pair     (read_pair),
    .read_side     (read_side),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_data     (row_data)
  );

  // MOSAIC ASSEMBLER
  mosaic_assembler u_mosaic_assembler (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_enable),
    .line_full        (line_full),
    .line_first       (line_first),
    .line_release     (line_release),
    .line_start       ({group3_valid & group3_line_start & group3_rst_n,
                        group2_valid & group2_line_start & group2_rst_n,
                        group1_valid & group1_line_start & group1_rst_n,
                        group0_valid & group0_line_start & group0_rst_n}),
    .est_valid        (est_valid),
    .est_ready        (est_ready),
    .est_data         (est_data),
    .read_request     (read_request),
    .read_pair        (read_pair),
    .read_side        (read_side),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .read_data        (row_data),
    .fill             (fill),
    .row_length       (row_length),
    .plan_beamlet     (plan_beamlet),
    .plan_grant       (plan_grant),
    .beamlet_first    (beamlet_first),
    .beamlet_width    (beamlet_width),
    .beamlet_column   (beamlet_column),
    .row_active       (row_active),
    .misaligned_row   (misaligned_row),
    .row_sent         (row_sent),
    .mosaic_valid     (mosaic_valid),
    .mosaic_ready     (mosaic_ready),
    .mosaic_data      (mosaic_data),
    .mosaic_row_start (mosaic_row_start),
    .mosaic_row_end   (mosaic_row_end),
    .mosaic_header    (mosaic_header)
  );

  // TEST
  // The top's own chains 0 to 7 are stitched by the flow.
  assign scan_out[7:0] = 8'd0;

endmodule
