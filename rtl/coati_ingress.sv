// Ingress skid and distributor

module coati_ingress
  import coati_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,

  input  logic [63:0]            s_axis_tdata,
  input  logic [7:0]             s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [2:0]             s_axis_tdest,
  input  logic [8:0]             s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic [LANES-1:0]       beat_valid,
  output logic [63:0]            beat_data,
  output logic [7:0]             beat_keep,
  output logic [7:0]             beat_last,
  input  logic [LANES-1:0]       credit_return,
  output logic                   feeders_empty,

  output logic                   config_valid,
  output logic [63:0]            config_data,
  output logic                   config_last,
  input  logic                   config_accept,
  input  logic                   config_open
);

  localparam int BEAT_W = 64 + 8 + 1 + 3 + 9;
  localparam int CREDITS = 4;

  logic              gated_clk;
  logic              active;
  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] head;
  logic [BEAT_W-1:0] spare;
  logic              head_valid;
  logic              spare_valid;
  logic              head_valid_next;
  logic              spare_valid_next;
  logic              take;
  logic              pop;
  logic              advance;
  logic [63:0]       head_data;
  logic [7:0]        head_keep;
  logic              head_last;
  logic [2:0]        head_dest;
  logic [8:0]        head_user;
  logic              head_config;
  logic              drop;
  logic              send;
  logic [2:0]        credit [LANES];
  logic [LANES-1:0]  credit_left;
  logic [LANES-1:0]  credit_full;
  logic [LANES-1:0]  lane_select;

  // Clock only while beats or credits move. The terms other than the
  // port's valid are kept as one net, so that synthesis joins the valid in
  // the gate's last OR: it maps every input as arriving at once, and put the
  // valid at the head of a four- and a five-input OR, which missed the
  // gate's enable check at the top's global routing
  // (runs/coati_sme_backend.rst).
  (* keep *) logic held_active;
  assign held_active = ~s_axis_tready | head_valid | (|beat_valid) | (|credit_return) | reset;
  assign active = s_axis_tvalid | held_active;

  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // skid pair
  assign incoming = {s_axis_tuser, s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign take = s_axis_tvalid & s_axis_tready;
  assign advance = pop | ~head_valid;
  assign {head_user, head_dest, head_last, head_keep, head_data} = head;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (advance) begin
      head_valid_next = spare_valid | take;
      spare_valid_next = spare_valid & take;
    end else if (take) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      s_axis_tready <= ~(head_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && (spare_valid || take)) begin
      head <= spare_valid ? spare : incoming;
    end
    if (take && (spare_valid || !advance)) begin
      spare <= incoming;
    end
  end

  // route the head beat
  assign head_config = head_user[0];
  assign drop = ~head_config & (config_open | ~(|head_keep));
  assign lane_select = LANES'(1) << head_dest;
  assign send = head_valid & ~head_config & ~drop & (|(lane_select & credit_left));
  assign pop = head_valid & (head_config ? config_accept : (drop | send));

  assign config_valid = head_valid & head_config;
  assign config_data = head_data;
  assign config_last = head_last;

  // payload beat register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= send ? lane_select : '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      beat_data <= head_data;
      beat_keep <= head_keep;
      beat_last <= head_user[8:1] & head_keep;
    end
  end

  // lane credits, one per feeder beat slot
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        credit[lane] <= 3'(CREDITS);
      end else begin
        credit[lane] <= credit[lane] - 3'(send & lane_select[lane]) + 3'(credit_return[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_left[lane] = (credit[lane] != '0);
      credit_full[lane] = (credit[lane] == 3'(CREDITS));
    end
  end

  assign feeders_empty = &credit_full;

endmodule
