// Accumulators of all elements in an addressed bank of flops, one clock gate
// per entry. A one-hot pointer visits the entries in the order in which the
// ring of earlier releases rotated, one step per counted sample, so the
// visited entry holds the same sums as the ring's head did. The visited
// entry's sums wait in the operand register, read one counted sample ahead,
// and only the visited entry takes a clock edge when the new sum is written.
module psync_accumulator_bank #(
  parameter int ELEMENTS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               dump,
  input  logic signed [24:0] mixed_i,
  input  logic signed [24:0] mixed_q,
  output logic signed [27:0] sum_i,
  output logic signed [27:0] sum_q
);

  localparam int GROUP = 8;
  localparam int GROUPS = (ELEMENTS + GROUP - 1) / GROUP;

  logic                    step_clk;
  logic [ELEMENTS-1:0]     pointer;
  logic [ELEMENTS-1:0]     pointer_next;
  logic [ELEMENTS-1:0]     entry_clk;
  logic signed [39:0]      bank_i [ELEMENTS];
  logic signed [39:0]      bank_q [ELEMENTS];
  logic signed [39:0]      operand_i;
  logic signed [39:0]      operand_q;
  logic signed [39:0]      read_i;
  logic signed [39:0]      read_q;
  logic signed [39:0]      total_i;
  logic signed [39:0]      total_q;
  logic signed [39:0]      write_i;
  logic signed [39:0]      write_q;
  logic [GROUPS-1:0]       group_active;
  logic signed [39:0]      group_i [GROUPS];
  logic signed [39:0]      group_q [GROUPS];

  // Pointer and operand, one step per counted sample
  psync_clock_gate u_step_clock_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  assign pointer_next = {pointer[ELEMENTS-2:0], pointer[ELEMENTS-1]};

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= ELEMENTS'(1);
    end else begin
      pointer <= pointer_next;
    end
  end

  // Read of the next entry
  // The entry after the visited one was last written ELEMENTS - 1 counted
  // samples ago, so its read never meets the write of this sample.
  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int k = 0; k < ELEMENTS; k++) begin
      read_i = read_i | (bank_i[k] & {40{pointer_next[k]}});
      read_q = read_q | (bank_q[k] & {40{pointer_next[k]}});
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
    end else begin
      operand_i <= read_i;
      operand_q <= read_q;
    end
  end

  // Sum, or zero for a dumped element
  assign total_i = operand_i + 40'(mixed_i);
  assign total_q = operand_q + 40'(mixed_q);
  assign write_i = dump ? '0 : total_i;
  assign write_q = dump ? '0 : total_q;

  // Write bus by group of entries
  // Only the group that holds the visited entry sees the sum. The other
  // groups' D pins stay at zero, because a gated flop's input latch still
  // takes power on every D transition.
  always_comb begin
    group_active = '0;
    for (int k = 0; k < ELEMENTS; k++) begin
      group_active[k / GROUP] = group_active[k / GROUP] | pointer[k];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_i[g] = write_i & {40{group_active[g]}};
      group_q[g] = write_q & {40{group_active[g]}};
    end
  end

  // Entries
  for (genvar k = 0; k < ELEMENTS; k++) begin : g_entry
    psync_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid & pointer[k]),
      .test_enable (scan_en),
      .gclk        (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        bank_i[k] <= '0;
        bank_q[k] <= '0;
      end else begin
        bank_i[k] <= group_i[k / GROUP];
        bank_q[k] <= group_q[k / GROUP];
      end
    end
  end

  // Record of the dumped element, down to the rounding bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i[39:12];
      sum_q <= total_q[39:12];
    end
  end

endmodule
