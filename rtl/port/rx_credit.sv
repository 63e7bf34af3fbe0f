// Receive-credit accounting per class in the core domain, with the returned count in Gray code.
module rx_credit (
  input  logic        clk,
  input  logic        rst_n,

  // DELIVERY TO THE SWITCH CORE
  input  logic        rx_valid,
  input  logic        rx_ready,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic [2:0]  rx_tc,

  // CREDIT FREED BY THE SWITCH CORE
  input  logic        credit_valid,
  input  logic [2:0]  credit_tc,
  input  logic [7:0]  credit_beats,

  output logic [95:0] returned_gray,
  output logic [95:0] good_beats,
  output logic        counting              // a delivered beat is not yet in the counts
);

  logic        freed_valid;
  logic [2:0]  freed_tc;
  logic [7:0]  freed_count;
  logic [2:0]  current_tc;
  logic [11:0] in_progress;             // beats of the frame being delivered, before this one
  logic        moved;
  logic [2:0]  beat_tc;

  logic [11:0] freed      [8];
  logic [11:0] err_beats  [8];
  logic [11:0] good_count [8];
  logic [11:0] target     [8];
  logic [11:0] distance   [8];
  logic [11:0] returned   [8];
  logic [11:0] returned_up [8];
  logic        stepped    [8];

  logic        beat_sop;
  logic        beat_eop;
  logic        beat_err;
  logic [2:0]  beat_class;

  // INPUT REGISTER
  // The delivered beat is registered before it is counted, because
  // core_rx_ready arrives late in the cycle from the switch core. Freed
  // credit takes the same one-cycle delay, so a beat is never freed before
  // it is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      moved       <= 1'b0;
    end else begin
      freed_valid <= credit_valid;
      moved       <= rx_valid && rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    freed_tc    <= credit_tc;
    freed_count <= credit_beats;
    beat_sop    <= rx_sop;
    beat_eop    <= rx_eop;
    beat_err    <= rx_err;
    beat_class  <= rx_tc;
  end

  assign beat_tc  = beat_sop ? beat_class : current_tc;
  assign counting = moved;

  // FRAME IN PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_progress <= '0;
      current_tc  <= '0;
    end else if (moved) begin
      current_tc <= beat_tc;
      if (beat_eop) begin
        in_progress <= '0;
      end else if (beat_sop) begin
        in_progress <= 12'd1;
      end else begin
        in_progress <= in_progress + 1'b1;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_class
    logic [11:0] frame_beats;
    logic        close;
    logic [11:0] held_back;
    logic        gap_one;
    logic        gap_two;

    // COUNTS
    assign frame_beats = beat_sop ? 12'd1 : in_progress + 1'b1;
    assign close       = moved && beat_eop && (beat_tc == 3'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        freed[c]      <= '0;
        err_beats[c]  <= '0;
        good_count[c] <= '0;
      end else begin
        if (freed_valid && (freed_tc == 3'(c))) begin
          freed[c] <= freed[c] + 12'(freed_count);
        end
        if (close && beat_err) begin
          err_beats[c] <= err_beats[c] + frame_beats;
        end
        if (close && !beat_err) begin
          good_count[c] <= good_count[c] + frame_beats;
        end
      end
    end

    // RETURNED COUNT
    // returned steps by one towards the largest target so far. The distance is
    // a cycle old, so the step taken in the last cycle is allowed for.
    assign held_back = (current_tc == 3'(c)) ? in_progress : 12'd0;
    assign gap_one   = (distance[c] != 12'd0) && !distance[c][11];
    assign gap_two   = ((distance[c] != 12'd0) && (distance[c] != 12'd1) && !distance[c][11])
                    || (distance[c] == 12'd2048);
    assign returned_up[c] = returned[c] + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        target[c]   <= '0;
        distance[c] <= '0;
        stepped[c]  <= 1'b0;
        returned[c] <= '0;
        returned_gray[12*c +: 12] <= '0;
      end else begin
        target[c]   <= freed[c] - err_beats[c] - held_back;
        distance[c] <= target[c] - returned[c];
        stepped[c]  <= stepped[c] ? gap_two : gap_one;
        if (stepped[c] ? gap_two : gap_one) begin
          returned[c] <= returned_up[c];
          returned_gray[12*c +: 12] <= returned_up[c] ^ (returned_up[c] >> 1);
        end
      end
    end

    assign good_beats[12*c +: 12] = good_count[c];
  end

endmodule
