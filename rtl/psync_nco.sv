// Tone NCO, advanced once per valid sample
module psync_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        valid,
  input  logic [31:0] step,
  output logic [9:0]  angle
);

  logic [31:0] phase;

  // Held at zero while stopped, so a run starts from phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (!run) begin
      phase <= '0;
    end else if (valid) begin
      phase <= phase + step;
    end
  end

  // Phase of this sample, before the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else begin
      angle <= phase[31:22];
    end
  end

endmodule
