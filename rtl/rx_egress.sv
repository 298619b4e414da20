// RX client egress

module rx_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_keep,
  input  logic         out_last,
  input  logic         out_user,
  output logic         out_credit,
  output logic [255:0] client_rx_tdata,
  output logic [31:0]  client_rx_tkeep,
  output logic         client_rx_tlast,
  output logic         client_rx_tuser,
  output logic         client_rx_tvalid,
  input  logic         client_rx_tready,
  output logic         ev_frame
);

  import gfpm_pkg::*;

  // The output register and the skid words hold EGRESS_WORDS words together
  localparam int SKID_WORDS = EGRESS_WORDS - 1;
  localparam int INDEX_WIDTH = $clog2(EGRESS_WORDS);
  localparam int WORD_WIDTH = 256 + 32 + 2;

  // The word is cut into slices that each run their own copy of the control,
  // so that tready and the skid selects reach a few dozen flops each.
  localparam int SLICES = 8;

  logic [WORD_WIDTH-1:0] in_word;
  logic [WORD_WIDTH-1:0] out_word;

  assign in_word = {out_user, out_last, out_keep, out_data};

  // Retime the core reset beside the port, because the shared reset net spans
  // the die and leaves no time for logic behind it. The egress enters and
  // leaves reset one cycle after the core reset. The output valid takes the
  // core reset itself, so that client_rx_tvalid falls in time. It stays low
  // in the extra cycle at the end, because the FIFO is still in reset then
  // and the skid words are empty.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Register the pins for the next cycle
  logic ready_seen;
  logic last_seen;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= client_rx_tready;
    end
  end

  always_ff @(posedge clk) begin
    last_seen <= client_rx_tlast;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * WORD_WIDTH / SLICES;
    localparam int SLICE_WIDTH = (s + 1) * WORD_WIDTH / SLICES - LOW;

    logic                   valid;
    logic                   valid_seen;
    logic                   offer_seen;
    logic                   taken;
    logic [SLICE_WIDTH-1:0] skid [SKID_WORDS];
    logic [INDEX_WIDTH-1:0] skid_head;
    logic [INDEX_WIDTH-1:0] skid_tail;
    logic [INDEX_WIDTH-1:0] skid_count;
    logic [INDEX_WIDTH-1:0] held_count;
    logic [INDEX_WIDTH-1:0] next_head;
    logic [INDEX_WIDTH-1:0] next_count;
    logic [SKID_WORDS:0]    pick_kept;
    logic [SKID_WORDS:0]    pick_taken;
    logic                   offer_valid;
    logic [SLICE_WIDTH-1:0] offer_kept;
    logic [SLICE_WIDTH-1:0] offer_taken;
    logic [SLICE_WIDTH-1:0] offer_word;
    logic [SLICE_WIDTH-1:0] in_slice;
    logic [SLICE_WIDTH-1:0] out_slice;
    logic                   load;

    assign in_slice = in_word[LOW +: SLICE_WIDTH];

    // The pins are judged one cycle late, so tready reaches nothing but the
    // output register's load enable. A word that left frees one credit, and
    // an offered word that loaded leaves the skid words.
    always_ff @(posedge clk) begin
      if (rst_local) begin
        valid_seen <= 1'b0;
        offer_seen <= 1'b0;
      end else begin
        valid_seen <= valid;
        offer_seen <= offer_valid;
      end
    end

    assign taken = offer_seen & (!valid_seen | ready_seen);

    // Write every incoming word into the skid ring
    assign held_count = skid_count - taken;
    assign next_head = (taken && skid_head == INDEX_WIDTH'(SKID_WORDS - 1)) ? '0 : skid_head + taken;
    assign next_count = held_count + out_valid;

    always_ff @(posedge clk) begin
      if (rst_local) begin
        skid_head <= '0;
        skid_tail <= '0;
        skid_count <= '0;
      end else begin
        skid_head <= next_head;
        skid_count <= next_count;
        if (out_valid) begin
          skid_tail <= (skid_tail == INDEX_WIDTH'(SKID_WORDS - 1)) ? '0 : skid_tail + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (out_valid) begin
        skid[skid_tail] <= in_slice;
      end
    end

    // Choose the next offer's source a cycle ahead, once for the case that
    // the current offer stays and once for the case that it loads. The last
    // bit of each choice stands for the incoming word.
    always_ff @(posedge clk) begin
      if (rst_local) begin
        pick_kept <= {1'b1, SKID_WORDS'(0)};
        pick_taken <= {1'b1, SKID_WORDS'(0)};
      end else begin
        for (int k = 0; k < SKID_WORDS; k++) begin
          pick_kept[k] <= next_count != '0 && next_head == INDEX_WIDTH'(k);
          pick_taken[k] <= next_count > 1 && next_head == INDEX_WIDTH'((k + SKID_WORDS - 1) % SKID_WORDS);
        end
        pick_kept[SKID_WORDS] <= next_count == '0;
        pick_taken[SKID_WORDS] <= next_count < 2;
      end
    end

    // Offer the oldest held word, or the incoming word when none is held
    always_comb begin
      offer_kept = pick_kept[SKID_WORDS] ? in_slice : '0;
      offer_taken = pick_taken[SKID_WORDS] ? in_slice : '0;
      for (int k = 0; k < SKID_WORDS; k++) begin
        offer_kept = offer_kept | (pick_kept[k] ? skid[k] : '0);
        offer_taken = offer_taken | (pick_taken[k] ? skid[k] : '0);
      end
    end

    assign offer_valid = (held_count != '0) | out_valid;
    assign offer_word = taken ? offer_taken : offer_kept;

    // Load the output register
    assign load = !valid | client_rx_tready;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (load) begin
        valid <= offer_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        out_slice <= offer_word;
      end
    end

    assign out_word[LOW +: SLICE_WIDTH] = out_slice;
  end

  // Check the credit count against the skid words
  assert property (@(posedge clk) disable iff (rst_local) !(out_valid && g_slice[0].held_count == INDEX_WIDTH'(SKID_WORDS)));

  // ports from the first slice
  logic sent;

  assign {client_rx_tuser, client_rx_tlast, client_rx_tkeep, client_rx_tdata} = out_word;
  assign client_rx_tvalid = g_slice[0].valid;
  assign sent = g_slice[0].valid_seen & ready_seen;
  assign out_credit = sent;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      ev_frame <= 1'b0;
    end else begin
      ev_frame <= sent & last_seen;
    end
  end

endmodule
