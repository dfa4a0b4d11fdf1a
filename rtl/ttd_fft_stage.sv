// FFT delay feedback stage
module ttd_fft_stage #(
  parameter int DEPTH = 32,
  parameter int BANKS = 1,
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 17,
  parameter bit HALVE = 1'b0,
  parameter bit INVERSE = 1'b0,
  localparam int SELECT_WIDTH = (BANKS > 1) ? $clog2(BANKS) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // A stage without banks leaves the select unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SELECT_WIDTH-1:0]     bank_select,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        combine,
  input  logic                        rotate,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int DELAY_WIDTH = (IN_WIDTH > OUT_WIDTH) ? IN_WIDTH : OUT_WIDTH;
  localparam int BANK_DEPTH = DEPTH / BANKS;
  localparam int FULL_WIDTH = IN_WIDTH + 2;
  localparam logic signed [FULL_WIDTH-1:0] ROUND = HALVE ? FULL_WIDTH'(1) : FULL_WIDTH'(0);
  localparam logic signed [FULL_WIDTH-1:0] OUT_MAX = FULL_WIDTH'((1 <<< (OUT_WIDTH - 1)) - 1);
  localparam logic signed [FULL_WIDTH-1:0] OUT_MIN = -(FULL_WIDTH'(1) <<< (OUT_WIDTH - 1));

  logic signed [DELAY_WIDTH-1:0] delay_in_re;
  logic signed [DELAY_WIDTH-1:0] delay_in_im;
  logic signed [DELAY_WIDTH-1:0] bank_out_re [BANKS];
  logic signed [DELAY_WIDTH-1:0] bank_out_im [BANKS];
  // The delay line holds raw inputs, or differences that fit the output width
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [DELAY_WIDTH-1:0] delay_out_re;
  logic signed [DELAY_WIDTH-1:0] delay_out_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [IN_WIDTH-1:0]    first_re;
  logic signed [IN_WIDTH-1:0]    first_im;
  logic signed [IN_WIDTH-1:0]    second_re;
  logic signed [IN_WIDTH-1:0]    second_im;
  logic signed [FULL_WIDTH-1:0]  plus_re;
  logic signed [FULL_WIDTH-1:0]  plus_im;
  logic signed [FULL_WIDTH-1:0]  minus_re;
  logic signed [FULL_WIDTH-1:0]  minus_im;
  logic signed [OUT_WIDTH-1:0]   plus_limited_re;
  logic signed [OUT_WIDTH-1:0]   plus_limited_im;
  logic signed [OUT_WIDTH-1:0]   minus_limited_re;
  logic signed [OUT_WIDTH-1:0]   minus_limited_im;
  logic                          swap_re;
  logic                          swap_im;
  logic signed [OUT_WIDTH-1:0]   sum_re;
  logic signed [OUT_WIDTH-1:0]   sum_im;
  logic signed [OUT_WIDTH-1:0]   difference_re;
  logic signed [OUT_WIDTH-1:0]   difference_im;

  // Scale and saturate one butterfly result
  function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [FULL_WIDTH-1:0] value);
    logic signed [FULL_WIDTH-1:0] scaled;
    scaled = HALVE ? (value >>> 1) : value;
    if (scaled > OUT_MAX) begin
      return OUT_MAX[OUT_WIDTH-1:0];
    end else if (scaled < OUT_MIN) begin
      return OUT_MIN[OUT_WIDTH-1:0];
    end
    return scaled[OUT_WIDTH-1:0];
  endfunction

  // Feed the delay line
  assign delay_in_re = combine ? DELAY_WIDTH'(difference_re) : DELAY_WIDTH'(in_re);
  assign delay_in_im = combine ? DELAY_WIDTH'(difference_im) : DELAY_WIDTH'(in_im);

  generate
    if (BANKS == 1) begin : g_shift
      logic signed [DELAY_WIDTH-1:0] delay_re [DEPTH];
      logic signed [DELAY_WIDTH-1:0] delay_im [DEPTH];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < DEPTH; i++) begin
            delay_re[i] <= '0;
            delay_im[i] <= '0;
          end
        end else begin
          delay_re[0] <= delay_in_re;
          delay_im[0] <= delay_in_im;
          for (int i = 1; i < DEPTH; i++) begin
            delay_re[i] <= delay_re[i-1];
            delay_im[i] <= delay_im[i-1];
          end
        end
      end

      assign bank_out_re[0] = delay_re[DEPTH-1];
      assign bank_out_im[0] = delay_im[DEPTH-1];
      assign delay_out_re = bank_out_re[0];
      assign delay_out_im = bank_out_im[0];
    end else begin : g_banked
      // The line is split into banks that take words in turn, so each bank shifts
      // once in BANKS cycles under its own clock gate. A word written into one bank
      // reaches its last place after DEPTH cycles, in the cycle that selects that bank.
      // The transform drives bank_select from one counter for all its stages, so it
      // must advance by one at every edge of clk. A stage with fewer banks takes its low bits.

      for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic                          bank_clk;
        logic signed [DELAY_WIDTH-1:0] delay_re [BANK_DEPTH];
        logic signed [DELAY_WIDTH-1:0] delay_im [BANK_DEPTH];

        ttd_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (bank_select == bank),
          .test_enable (scan_en),
          .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
          if (!rst_n) begin
            for (int i = 0; i < BANK_DEPTH; i++) begin
              delay_re[i] <= '0;
              delay_im[i] <= '0;
            end
          end else begin
            delay_re[0] <= delay_in_re;
            delay_im[0] <= delay_in_im;
            for (int i = 1; i < BANK_DEPTH; i++) begin
              delay_re[i] <= delay_re[i-1];
              delay_im[i] <= delay_im[i-1];
            end
          end
        end

        assign bank_out_re[bank] = delay_re[BANK_DEPTH-1];
        assign bank_out_im[bank] = delay_im[BANK_DEPTH-1];
      end

      // Read the bank that shifts at the coming edge
      assign delay_out_re = bank_out_re[bank_select];
      assign delay_out_im = bank_out_im[bank_select];
    end
  endgenerate

  assign first_re = delay_out_re[IN_WIDTH-1:0];
  assign first_im = delay_out_im[IN_WIDTH-1:0];

  // Multiply the second operand by -j, or by +j in the inverse transform
  assign second_re = rotate ? in_im : in_re;
  assign second_im = rotate ? in_re : in_im;
  assign swap_re = rotate & INVERSE;
  assign swap_im = rotate & ~INVERSE;

  // Add and subtract with the rounding constant
  assign plus_re = FULL_WIDTH'(first_re) + FULL_WIDTH'(second_re) + ROUND;
  assign plus_im = FULL_WIDTH'(first_im) + FULL_WIDTH'(second_im) + ROUND;
  assign minus_re = FULL_WIDTH'(first_re) - FULL_WIDTH'(second_re) + ROUND;
  assign minus_im = FULL_WIDTH'(first_im) - FULL_WIDTH'(second_im) + ROUND;
  assign plus_limited_re = limit(plus_re);
  assign plus_limited_im = limit(plus_im);
  assign minus_limited_re = limit(minus_re);
  assign minus_limited_im = limit(minus_im);

  // Select sum and difference after the rotation
  assign sum_re = swap_re ? minus_limited_re : plus_limited_re;
  assign sum_im = swap_im ? minus_limited_im : plus_limited_im;
  assign difference_re = swap_re ? plus_limited_re : minus_limited_re;
  assign difference_im = swap_im ? plus_limited_im : minus_limited_im;

  // Register the stage output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else if (combine) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      out_re <= delay_out_re[OUT_WIDTH-1:0];
      out_im <= delay_out_im[OUT_WIDTH-1:0];
    end
  end

endmodule
