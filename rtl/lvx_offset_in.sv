// Offset intake, staging registers and offset rings.
// Each list stages one beat as two halves of four offsets. The length unit
// works on the head half, and the next half moves into the head when the
// head is used up. In pass 0 a beat is taken from the port only when it is
// the next in list and group order, and other beats are dropped. In a
// replayed pass the rings are read one word a cycle into whichever half is
// free. The length unit clamps offsets in the head in place. A job of one
// list also uses the staging register of list 1 as a second beat, which
// moves into list 0 as list 0 empties, so the port can take a beat every
// two cycles.
module lvx_offset_in (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    off_valid,
  output logic                    off_ready,
  input  logic [255:0]            off_data,
  input  logic [1:0]              off_list,
  input  logic                    off_last,
  input  logic                    job_start,
  input  logic [15:0]             job_parents,
  input  logic [1:0]              job_lists,
  input  logic                    pass_begin,
  output logic [2:0][3:0][31:0]   stage_head,
  output logic [2:0]              head_valid,
  output logic [2:0][31:0]        base,
  output logic                    replay,
  input  logic                    consume,
  input  logic                    release_all,
  input  logic [2:0][3:0]         clamp_enable,
  input  logic [2:0][31:0]        clamp_value,
  input  logic                    ring_write,
  input  logic [7:0]              ring_address,
  output logic                    order_error
);

  logic                  ready;
  logic [2:0][3:0][31:0] stage_next;
  logic [2:0]            configured;
  logic [1:0]            expect_list;
  logic [12:0]           expect_group;
  logic                  accepting;
  logic                  last_group;
  logic                  last_list;
  logic [1:0]            next_list;
  logic                  beat;
  logic                  in_order;
  logic                  closing;
  logic [2:0]            port_load;
  logic                  one_list;
  logic                  spare_load;
  logic                  spare_move;
  logic                  accepting_next;
  logic [2:0]            next_valid;
  logic                  clear;
  logic [2:0]            shift;
  logic [2:0]            head_full;
  logic [2:0]            ring_head;
  logic [2:0]            ring_next;
  logic [2:0]            head_valid_next;
  logic [2:0]            next_valid_next;
  logic [1:0]            wanted;
  logic                  wanted_free;
  logic [8:0]            read_word;
  logic                  read_pending;
  logic                  ring_read;
  logic [2:0][127:0]     ring_data;

  assign configured = {job_lists == 2'd3, job_lists != 2'd1, 1'b1};

  // Beat order
  assign last_group = expect_group == job_parents[15:3];
  assign last_list = expect_list == job_lists - 2'd1;
  assign next_list = last_list ? 2'd0 : expect_list + 2'd1;
  assign beat = off_valid && off_ready;
  assign in_order = beat && off_list == expect_list && off_last == last_group;
  assign order_error = beat && !in_order;
  assign closing = in_order && last_list && last_group;
  assign accepting_next = job_start || (accepting && !closing);

  // With one list, a beat goes to list 1's register while list 0 is busy
  assign one_list = job_lists == 2'd1;
  assign spare_load = one_list && in_order && head_valid[0];

  always_comb begin
    for (int list = 0; list < 3; list++) begin
      port_load[list] = in_order && expect_list == 2'(list) && !(list == 0 && spare_load);
    end
    port_load[1] = port_load[1] || spare_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_list <= 2'd0;
      expect_group <= '0;
      accepting <= 1'b0;
    end else begin
      accepting <= accepting_next;
      if (job_start) begin
        expect_list <= 2'd0;
        expect_group <= '0;
      end else if (in_order) begin
        expect_list <= next_list;
        if (last_list) begin
          expect_group <= expect_group + 13'd1;
        end
      end
    end
  end

  // Half occupancy, the next half valid only behind a valid head
  assign clear = job_start || pass_begin || release_all;

  always_comb begin
    for (int list = 0; list < 3; list++) begin
      shift[list] = consume && configured[list] && next_valid[list];
      head_full[list] = (head_valid[list] && !(consume && configured[list])) || shift[list];
      ring_head[list] = read_pending && configured[list] && !head_full[list];
      ring_next[list] = read_pending && configured[list] && head_full[list];
      head_valid_next[list] = !clear && (head_full[list] || port_load[list] || ring_head[list]);
      next_valid_next[list] = !clear && ((next_valid[list] && !(consume && configured[list])) || port_load[list]
                                         || ring_next[list]);
    end
    spare_move = one_list && head_valid[1] && !head_full[0];
    head_valid_next[0] = head_valid_next[0] || (!clear && spare_move);
    next_valid_next[0] = next_valid_next[0] || (!clear && spare_move);
    if (spare_move) begin
      head_valid_next[1] = 1'b0;
      next_valid_next[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      next_valid <= '0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
    end
  end

  // Staging registers. Each offset of the head has its own clock gate
  // because the clamp writes one offset at a time.
  for (genvar list = 0; list < 3; list++) begin : g_list
    for (genvar position = 0; position < 4; position++) begin : g_offset
      logic        head_load;
      logic        head_clock;
      logic [31:0] head_value;

      assign head_load = port_load[list] || ring_head[list] || shift[list] || clamp_enable[list][position]
                         || (list == 0 && spare_move);

      always_comb begin
        if (clamp_enable[list][position]) begin
          head_value = clamp_value[list];
        end else if (list == 0 && one_list && head_valid[1] && !next_valid[0]) begin
          head_value = stage_head[1][position];
        end else if (next_valid[list]) begin
          head_value = stage_next[list][position];
        end else if (replay) begin
          head_value = ring_data[list][32*position +: 32];
        end else begin
          head_value = off_data[32*position +: 32];
        end
      end

      lvx_icg u_head_icg (
        .clk        (clk),
        .enable     (head_load),
        .test_enable(scan_en),
        .gclk       (head_clock)
      );

      always_ff @(posedge head_clock) begin
        stage_head[list][position] <= head_value;
      end
    end

    logic next_clock;

    lvx_icg u_next_icg (
      .clk        (clk),
      .enable     (port_load[list] || ring_next[list] || (list == 0 && spare_move)),
      .test_enable(scan_en),
      .gclk       (next_clock)
    );

    always_ff @(posedge next_clock) begin
      if (list == 0 && one_list && head_valid[1]) begin
        stage_next[list] <= stage_next[1];
      end else if (replay) begin
        stage_next[list] <= ring_data[list];
      end else begin
        stage_next[list] <= off_data[255:128];
      end
    end

    // Offset 0 of the list, taken with the first beat. It resets to 0,
    // because a list that the job leaves out never loads it, while the
    // length unit still rebases that list's starts on it.
    logic base_clock;

    lvx_icg u_base_icg (
      .clk        (clk),
      .enable     (!rst_n || (in_order && expect_list == 2'(list) && expect_group == '0)),
      .test_enable(scan_en),
      .gclk       (base_clock)
    );

    always_ff @(posedge base_clock) begin
      if (!rst_n) begin
        base[list] <= '0;
      end else begin
        base[list] <= off_data[31:0];
      end
    end
  end

  // Offset port. With one list, list 1's register is empty whenever list
  // 0's is, so it alone decides.
  assign wanted = in_order ? next_list : expect_list;

  always_comb begin
    case (wanted)
      2'd1: wanted_free = !head_valid_next[1] && !next_valid_next[1];
      2'd2: wanted_free = !head_valid_next[2] && !next_valid_next[2];
      default: wanted_free = one_list ? !head_valid_next[1] : !head_valid_next[0] && !next_valid_next[0];
    endcase
  end

  // The reset register clears with the pin, so off_ready falls with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accepting_next && wanted_free;
    end
  end

  assign off_ready = ready && rst_n;

  // Ring reader for replayed passes. A word is read only when the lists will
  // have a free half at the next edge, where the word is loaded. In a replay
  // every configured list fills and empties with list 0, so list 0 decides.
  assign ring_read = replay && read_word <= {1'b0, job_parents[9:2]}
                     && (consume ? !(read_pending && next_valid[0])
                                 : !(next_valid[0] || (read_pending && head_valid[0])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
      read_word <= '0;
      read_pending <= 1'b0;
    end else begin
      if (job_start) begin
        replay <= 1'b0;
      end else if (pass_begin) begin
        replay <= 1'b1;
      end

      if (job_start || pass_begin) begin
        read_word <= '0;
        read_pending <= 1'b0;
      end else begin
        read_pending <= ring_read;
        if (ring_read) begin
          read_word <= read_word + 9'd1;
        end
      end
    end
  end

  // Rings
  for (genvar list = 0; list < 3; list++) begin : g_ring
    lvx_sram_256x128 u_ring (
      .clk       (clk),
      .enable    ((ring_write || ring_read) && configured[list]),
      .write     (ring_write),
      .address   (replay ? read_word[7:0] : ring_address),
      .write_data(stage_head[list]),
      .read_data (ring_data[list])
    );
  end

endmodule
