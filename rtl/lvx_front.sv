// Front end of the top with the register port, the job registers, the offset intake and the length unit
module lvx_front (
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          core_arst_n,
  input  logic          reg_rst_n,
  input  logic          scan_en,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          off_valid,
  output logic          off_ready,
  input  logic [255:0]  off_data,
  input  logic [1:0]    off_list,
  input  logic          off_last,
  output logic          job_start,
  output logic [15:0]   job_parents,
  output logic [1:0]    job_lists,
  output logic [2:0]    job_passes,
  output logic [63:0]   job_modes,
  input  logic          job_done,
  input  logic          job_overflow,
  input  logic [15:0]   beat_count,
  output logic [3:0]    push_valid,
  output logic [63:0]   push_parent,
  output logic [19:0]   push_count,
  output logic [3:0]    push_long,
  output logic [30:0]   push_full,
  output logic [35:0]   push_code,
  output logic [383:0]  push_start,
  output logic [59:0]   push_length,
  output logic [95:0]   tail_start,
  output logic [95:0]   tail_lower,
  output logic [95:0]   tail_base,
  output logic          parents_done,
  input  logic [3:0]    queue_space,
  input  logic [1:0]    long_free,
  input  logic          pass_begin,
  input  logic          drain,
  output logic [2:0]    rows_final
);

  logic                        request;
  logic                        request_write;
  logic [3:0]                  request_index;
  logic [15:0]                 request_data;
  logic                        core_acknowledge;
  logic                        core_active;
  logic [15:0]                 core_read_data;
  logic                        access;
  logic                        access_write;
  logic [3:0]                  access_index;
  logic [15:0]                 access_data;
  logic [15:0]                 register_data;
  logic                        order_error;
  logic                        offset_error;
  logic [2:0][3:0][31:0]       stage_head;
  logic [2:0]                  head_valid;
  logic [2:0][31:0]            base;
  logic                        replay;
  logic                        consume;
  logic                        release_all;
  logic [2:0][3:0]             clamp_enable;
  logic [2:0][31:0]            clamp_value;
  logic                        ring_write;
  logic [7:0]                  ring_address;

  // Registers hold 16 bits at most
  assign reg_rdata[31:16] = '0;

  lvx_reg_bridge u_bridge (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .core_arst_n     (core_arst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[15:0]),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata[15:0]),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_data    (request_data),
    .core_acknowledge(core_acknowledge),
    .core_active     (core_active),
    .core_read_data  (core_read_data)
  );

  lvx_reg_bridge_core u_bridge_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .request_write(request_write),
    .request_index(request_index),
    .request_data (request_data),
    .acknowledge  (core_acknowledge),
    .active       (core_active),
    .read_data    (core_read_data),
    .access       (access),
    .access_write (access_write),
    .access_index (access_index),
    .access_data  (access_data),
    .register_data(register_data)
  );

  lvx_regfile u_regfile (
    .clk         (clk),
    .rst_n       (rst_n),
    .access      (access),
    .access_write(access_write),
    .access_index(access_index),
    .access_data (access_data),
    .read_data   (register_data),
    .job_start   (job_start),
    .job_parents (job_parents),
    .job_lists   (job_lists),
    .job_passes  (job_passes),
    .job_modes   (job_modes),
    .job_done    (job_done),
    .job_overflow(job_overflow),
    .beat_count  (beat_count),
    .order_error (order_error),
    .offset_error(offset_error)
  );

  lvx_offset_in u_offset_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .off_valid      (off_valid),
    .off_ready      (off_ready),
    .off_data       (off_data),
    .off_list       (off_list),
    .off_last       (off_last),
    .job_start      (job_start),
    .job_parents    (job_parents),
    .job_lists      (job_lists),
    .pass_begin     (pass_begin),
    .stage_head     (stage_head),
    .head_valid     (head_valid),
    .base           (base),
    .replay         (replay),
    .consume        (consume),
    .release_all    (release_all),
    .clamp_enable   (clamp_enable),
    .clamp_value    (clamp_value),
    .ring_write     (ring_write),
    .ring_address   (ring_address),
    .order_error    (order_error)
  );

  lvx_length u_length (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_start      (job_start),
    .pass_begin     (pass_begin),
    .drain          (drain),
    .replay         (replay),
    .job_parents    (job_parents),
    .job_lists      (job_lists),
    .stage_head     (stage_head),
    .head_valid     (head_valid),
    .base           (base),
    .queue_space    (queue_space),
    .long_free      (long_free),
    .push_valid     (push_valid),
    .push_parent    (push_parent),
    .push_count     (push_count),
    .push_long      (push_long),
    .push_full      (push_full),
    .push_code      (push_code),
    .push_start     (push_start),
    .push_length    (push_length),
    .tail_start     (tail_start),
    .tail_lower     (tail_lower),
    .tail_base      (tail_base),
    .parents_done   (parents_done),
    .rows_final     (rows_final),
    .consume        (consume),
    .release_all    (release_all),
    .clamp_enable   (clamp_enable),
    .clamp_value    (clamp_value),
    .ring_write     (ring_write),
    .ring_address   (ring_address),
    .offset_error   (offset_error)
  );

endmodule
