// Element and slot counters of the correlator. Every counted sample belongs
// to slot c = round * N + elem of the current epoch, and the element visited
// at c = k * S (k = 0 .. N-1) is dumped. A tone_first that arrives out of
// place, like the first one after run rises, starts a priming epoch at c = 0.
module psync_dump_scheduler #(
  parameter int ELEMENTS = 24
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       valid,
  input  logic       first,
  input  logic [3:0] epoch_code,
  output logic       count_valid,
  output logic       dump,
  output logic       priming,
  output logic [4:0] elem
);

  localparam int STRIDE = (ELEMENTS % 3 == 0) ? 11 : 9;
  localparam logic [4:0] LAST_ELEM = 5'(ELEMENTS - 1);

  logic        active;
  logic [4:0]  elem_count;
  logic [15:0] round_count;
  logic [3:0]  countdown;
  logic        priming_count;
  logic [3:0]  code;

  logic        counted;
  logic        start;
  logic [4:0]  elem_now;
  logic [15:0] round_now;
  logic [3:0]  countdown_now;
  logic        priming_now;
  logic        wrap_elem;
  logic [15:0] round_last;
  logic        epoch_last;
  logic        epoch_first;
  logic        dumping;

  // Current sample's slot
  assign counted = run && valid && (active || first);
  assign start = first && (!active || (elem_count != '0));
  assign elem_now = start ? '0 : elem_count;
  assign round_now = start ? '0 : round_count;
  assign countdown_now = start ? '0 : countdown;
  assign priming_now = start || priming_count;

  // Epoch boundaries
  assign wrap_elem = (elem_now == LAST_ELEM);
  // Codes 13 to 15 truncate to the same all-ones mask as 12 (L = 65,536)
  assign round_last = 16'((32'd16 << code) - 32'd1);
  assign epoch_last = wrap_elem && (round_now == round_last);
  assign epoch_first = (elem_now == '0) && (round_now == '0);
  assign dumping = (countdown_now == '0) && (round_now < 16'(STRIDE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= run && (active || (valid && first));
    end
  end

  // Slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_count <= '0;
      round_count <= '0;
      countdown <= '0;
      priming_count <= 1'b0;
    end else if (counted) begin
      elem_count <= wrap_elem ? '0 : elem_now + 5'd1;
      priming_count <= priming_now && !epoch_last;
      if (epoch_last) begin
        round_count <= '0;
        countdown <= '0;
      end else begin
        round_count <= round_now + 16'(wrap_elem);
        countdown <= (countdown_now == '0) ? 4'(STRIDE - 1) : countdown_now - 4'd1;
      end
    end
  end

  // Epoch length, taken at each epoch's first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (counted && epoch_first) begin
      code <= epoch_code;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      dump <= 1'b0;
      priming <= 1'b0;
      elem <= '0;
    end else begin
      count_valid <= counted;
      dump <= counted && dumping;
      priming <= priming_now;
      elem <= elem_now;
    end
  end

endmodule
