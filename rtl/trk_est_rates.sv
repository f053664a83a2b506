// Loop filters and per-band rates of one satellite, on the estimator's shared multiplier.
//
// Slot 0 is the cycle after start, when eps is final, so the F products go first and tau and iono
// are used from slot 4 on. Thirteen products are issued in a fixed order, one a slot, and each
// result is folded into its band's rate register four slots later, on one adder for the code rates
// and one for the carrier rates. The code adder takes two cycles, so a code rate is written a slot
// after its fold. Band 1 needs no scaling product, because R_1 = 2^16 and G_1 = 2^12, and bands
// with equal K_b share one product.

module trk_est_rates
  import trk_top_pkg::*;
(
  input  logic               clk,
  input  logic               data_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [27:0] tau,
  input  logic signed [27:0] iono,
  input  logic signed [23:0] eps,
  input  logic signed [31:0] common,
  input  logic [3:0][15:0]   carrier_error,
  input  logic [3:0]         lock_set,
  input  logic [3:0][11:0]   step_chips,
  output logic               issue,
  output logic signed [31:0] operand_a,
  output logic signed [17:0] operand_b,
  input  logic signed [49:0] product,
  output logic               done,
  output logic [31:0]        common_next,
  output logic [3:0][31:0]   carrier_rate,
  output logic [3:0][31:0]   code_rate
);

  localparam logic [4:0] LAST_SLOT = 5'd16;

  // Every slot's controls are decoded from the next slot number and registered, so the operand
  // muxes and the fold adders have flops on their selects.
  logic       running;
  logic [4:0] slot;
  logic       next_running;
  logic [4:0] next_slot;

  always_comb begin
    next_running = running && (slot != LAST_SLOT);
    next_slot = slot + 5'd1;
    if (start) begin
      next_running = 1'b1;
      next_slot = 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= LAST_SLOT;
    end else if (next_running) begin
      running <= 1'b1;
      slot <= next_slot;
    end else begin
      running <= 1'b0;
    end
  end

  // operand select of the multiplier
  localparam int A_COMMON_START = 0;
  localparam int A_COMMON_NEXT = 1;
  localparam int A_COMMON_PLUS = 2;
  localparam int A_IONO = 3;
  localparam int A_CODE_ERROR = 4;
  localparam int A_EPS = 5;

  // code terms
  localparam int CODE_COMMON = 0;
  localparam int CODE_STEP = 1;
  localparam int CODE_DELAY = 2;
  localparam int CODE_TAU = 3;
  localparam int CODE_IONO = 4;

  // carrier terms
  localparam int CARRIER_COMMON = 0;
  localparam int CARRIER_EPS = 1;
  localparam int CARRIER_SCALED = 2;
  localparam int CARRIER_PHASE = 3;

  // decode of the next slot
  logic               next_issue;
  logic [5:0]         next_pick_a;
  logic               next_error_iono;
  logic signed [17:0] next_b;
  logic               next_plus;
  logic               next_done;
  logic [3:0]         next_code_source;
  logic [3:0]         next_code_write;
  logic [4:0]         next_code_pick;
  logic [3:0]         next_carrier_write;
  logic [3:0]         next_carrier_pick;

  always_comb begin
    next_issue = 1'b0;
    next_pick_a = '0;
    next_error_iono = 1'b0;
    next_b = 18'(carrier_scale(2'd3));
    next_plus = 1'b0;
    next_done = 1'b0;
    next_code_source = '0;
    next_code_write = '0;
    next_code_pick = '0;
    next_carrier_write = '0;
    next_carrier_pick = '0;

    // products in issue order, with e_1 = tau + iono and e_2 = tau + ((G_2 * iono) >>> 12)
    case (next_slot)
      5'd0: begin
        next_pick_a[A_COMMON_START] = 1'b1;
        next_b = 18'(chip_scale(2'd0));
      end
      5'd1: begin
        next_pick_a[A_COMMON_NEXT] = 1'b1;
        next_b = 18'(chip_scale(2'd2));
      end
      5'd2: begin
        next_pick_a[A_COMMON_PLUS] = 1'b1;
        next_b = 18'(carrier_scale(2'd1));
      end
      5'd3: begin
        next_pick_a[A_COMMON_PLUS] = 1'b1;
        next_b = 18'(carrier_scale(2'd2));
      end
      5'd4: begin
        next_pick_a[A_IONO] = 1'b1;
        next_b = 18'(iono_scale(2'd1));
      end
      5'd5: begin
        next_pick_a[A_CODE_ERROR] = 1'b1;
        next_error_iono = 1'b1;
        next_b = 18'sd410;
      end
      5'd6: begin
        next_pick_a[A_COMMON_PLUS] = 1'b1;
        next_b = 18'(carrier_scale(2'd3));
      end
      5'd7: begin
        next_pick_a[A_EPS] = 1'b1;
        next_b = 18'(carrier_scale(2'd1));
      end
      5'd8: begin
        next_pick_a[A_CODE_ERROR] = 1'b1;
        next_b = 18'sd410;
      end
      5'd9: begin
        next_pick_a[A_IONO] = 1'b1;
        next_b = 18'(iono_scale(2'd2));
      end
      5'd10: begin
        next_pick_a[A_IONO] = 1'b1;
        next_b = 18'(iono_scale(2'd3));
      end
      5'd11: begin
        next_pick_a[A_EPS] = 1'b1;
        next_b = 18'(carrier_scale(2'd2));
      end
      5'd12: next_pick_a[A_EPS] = 1'b1;
      default: begin
      end
    endcase

    // Code rate N_b + ((F * K_b) >>> 24) + d_b + step_b, one fold a slot. Bands 1 and 2 start
    // equal and take the same K_b term, so one sum loads both, and so do bands 3 and 4. d_b is
    // (e_b * 410) >>> 10 for bands 1 and 2, and e_b <<< 2 = (tau <<< 2) +
    // (((G_b * iono) >>> 12) <<< 2) for bands 3 and 4.
    case (next_slot)
      5'd4: begin
        next_code_source = 4'b0001;
        next_code_write = 4'b0011;
        next_code_pick[CODE_COMMON] = 1'b1;
      end
      5'd5: begin
        next_code_source = 4'b0100;
        next_code_write = 4'b1100;
        next_code_pick[CODE_COMMON] = 1'b1;
      end
      5'd6, 5'd7, 5'd8: begin
        next_code_source = (next_slot == 5'd6) ? 4'b0010
                         : (next_slot == 5'd7) ? 4'b0100 : 4'b1000;
        next_code_write = next_code_source;
        next_code_pick[CODE_STEP] = 1'b1;
      end
      5'd9, 5'd12: begin
        next_code_source = (next_slot == 5'd9) ? 4'b0001 : 4'b0010;
        next_code_write = next_code_source & lock_set;
        next_code_pick[CODE_DELAY] = 1'b1;
      end
      5'd10, 5'd11: begin
        next_code_source = (next_slot == 5'd10) ? 4'b0100 : 4'b1000;
        next_code_write = next_code_source & lock_set;
        next_code_pick[CODE_TAU] = 1'b1;
      end
      5'd13, 5'd14: begin
        next_code_source = (next_slot == 5'd13) ? 4'b0100 : 4'b1000;
        next_code_write = next_code_source & lock_set;
        next_code_pick[CODE_IONO] = 1'b1;
      end
      default: begin
      end
    endcase

    // carrier rate ((F + P) * R_b >>> 16) + c_b, with c_b = (dp_b - ((eps * R_b) >>> 16)) <<< 2
    // started as dp_b <<< 2 for a band of L
    case (next_slot)
      5'd3: begin
        next_carrier_write = 4'b0001;
        next_carrier_pick[CARRIER_COMMON] = 1'b1;
      end
      5'd4: begin
        next_carrier_write = 4'b0001 & lock_set;
        next_carrier_pick[CARRIER_EPS] = 1'b1;
      end
      5'd6, 5'd7, 5'd10: begin
        next_carrier_write = (next_slot == 5'd6) ? 4'b0010
                           : (next_slot == 5'd7) ? 4'b0100 : 4'b1000;
        next_carrier_pick[CARRIER_SCALED] = 1'b1;
      end
      5'd11, 5'd15, 5'd16: begin
        next_carrier_write = ((next_slot == 5'd11) ? 4'b0010
                            : (next_slot == 5'd15) ? 4'b0100 : 4'b1000) & lock_set;
        next_carrier_pick[CARRIER_PHASE] = 1'b1;
      end
      default: begin
      end
    endcase

    next_issue = next_slot <= 5'd12;
    next_plus = next_slot == 5'd1;
    next_done = next_slot == LAST_SLOT;
    if (!next_running) begin
      next_issue = 1'b0;
      next_plus = 1'b0;
      next_done = 1'b0;
      next_code_write = '0;
      next_carrier_write = '0;
    end
  end

  // controls of the current slot, with launch in slot 0
  logic       launch;
  logic [5:0] pick_a;
  logic       error_iono;
  logic       plus_enable;
  logic [3:0] code_source;
  logic [3:0] code_write;
  logic [4:0] code_pick;
  logic [3:0] carrier_write;
  logic [3:0] carrier_pick;
  logic [3:0] fold_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      issue <= 1'b0;
      pick_a <= '0;
      error_iono <= 1'b0;
      operand_b <= '0;
      plus_enable <= 1'b0;
      done <= 1'b0;
      code_source <= '0;
      code_write <= '0;
      code_pick <= '0;
      carrier_write <= '0;
      carrier_pick <= '0;
      fold_write <= '0;
    end else begin
      launch <= start;
      issue <= next_issue;
      pick_a <= next_pick_a;
      error_iono <= next_error_iono;
      operand_b <= next_b;
      plus_enable <= next_plus;
      done <= next_done;
      code_source <= next_code_source;
      code_write <= next_code_write;
      code_pick <= next_code_pick;
      carrier_write <= next_carrier_write;
      carrier_pick <= next_carrier_pick;
      fold_write <= code_write;
    end
  end

  // loop filters: F = F + 2 eps, and F + P with P = 8 eps
  logic signed [31:0] eps_wide;
  logic signed [31:0] common_start;
  logic signed [31:0] common_plus;

  assign eps_wide = 32'(eps);
  assign common_start = common + (eps_wide <<< 1);

  always_ff @(posedge data_clk) begin
    if (launch) begin
      common_next <= common_start;
    end
    if (plus_enable) begin
      common_plus <= common_next + (eps_wide <<< 3);
    end
  end

  // multiplier operand
  logic signed [31:0] tau_wide;
  logic signed [31:0] iono_wide;
  logic signed [31:0] code_error;

  assign tau_wide = 32'(tau);
  assign iono_wide = 32'(iono);
  // Both sums are formed before the select, so that error_iono, with its fanout to 32 bits, is
  // not at the head of the carry chain into the multiplier's operand.
  logic signed [31:0] code_error_iono;
  logic signed [31:0] code_error_product;

  assign code_error_iono = tau_wide + iono_wide;
  assign code_error_product = tau_wide + product[43:12];
  assign code_error = error_iono ? code_error_iono : code_error_product;

  assign operand_a = ({32{pick_a[A_COMMON_START]}} & common_start) |
                     ({32{pick_a[A_COMMON_NEXT]}} & common_next) |
                     ({32{pick_a[A_COMMON_PLUS]}} & common_plus) |
                     ({32{pick_a[A_IONO]}} & iono_wide) |
                     ({32{pick_a[A_CODE_ERROR]}} & code_error) |
                     ({32{pick_a[A_EPS]}} & eps_wide);

  // code fold
  logic [11:0] step_term;
  logic [31:0] code_base;
  logic [31:0] code_term;
  logic [31:0] code_sum;

  assign step_term = ({12{code_source[0]}} & step_chips[0]) |
                     ({12{code_source[1]}} & step_chips[1]) |
                     ({12{code_source[2]}} & step_chips[2]) |
                     ({12{code_source[3]}} & step_chips[3]);

  assign code_base = ({32{code_source[0]}} & code_rate[0]) |
                     ({32{code_source[1]}} & code_rate[1]) |
                     ({32{code_source[2]}} & code_rate[2]) |
                     ({32{code_source[3]}} & code_rate[3]);

  assign code_term = ({32{code_pick[CODE_COMMON]}} & 32'($signed(product[49:24]))) |
                     ({32{code_pick[CODE_STEP]}} & {step_term, 20'd0}) |
                     ({32{code_pick[CODE_DELAY]}} & product[41:10]) |
                     ({32{code_pick[CODE_TAU]}} & (tau_wide <<< 2)) |
                     ({32{code_pick[CODE_IONO]}} & (product[43:12] <<< 2));

  // The halves are added in the fold's slot and the carry goes into the upper half in the next,
  // which keeps a 32-bit carry chain off the product. That is safe because no band takes code
  // folds in adjacent slots, and the last one, in slot 14, is written before done.
  logic [16:0] code_low;
  logic [15:0] code_high;
  logic [15:0] fold_low;
  logic        fold_carry;
  logic [15:0] fold_high;

  assign code_low = {1'b0, code_base[15:0]} + {1'b0, code_term[15:0]};
  assign code_high = code_base[31:16] + code_term[31:16];

  always_ff @(posedge data_clk) begin
    fold_low <= code_low[15:0];
    fold_carry <= code_low[16];
    fold_high <= code_high;
  end

  assign code_sum = {fold_high + {15'd0, fold_carry}, fold_low};

  // A subtracted term is inverted in the select and its one comes in as the carry, so the fold is
  // one plain add.
  logic [31:0] carrier_base;
  logic [31:0] carrier_term;
  logic        carrier_carry;
  logic [32:0] carrier_total;
  logic [31:0] carrier_sum;

  assign carrier_base = ({32{carrier_write[0]}} & carrier_rate[0]) |
                        ({32{carrier_write[1]}} & carrier_rate[1]) |
                        ({32{carrier_write[2]}} & carrier_rate[2]) |
                        ({32{carrier_write[3]}} & carrier_rate[3]);

  assign carrier_term = ({32{carrier_pick[CARRIER_COMMON]}} & common_plus) |
                        ({32{carrier_pick[CARRIER_EPS]}} & ~(eps_wide <<< 2)) |
                        ({32{carrier_pick[CARRIER_SCALED]}} & product[47:16]) |
                        ({32{carrier_pick[CARRIER_PHASE]}} &
                         ~(32'($signed(product[41:16])) <<< 2));

  assign carrier_carry = carrier_pick[CARRIER_EPS] || carrier_pick[CARRIER_PHASE];
  assign carrier_total = {carrier_base, 1'b1} + {carrier_term, carrier_carry};
  assign carrier_sum = carrier_total[32:1];

  // rate registers, each clocked only when it starts or takes a fold
  logic [3:0] code_clock;
  logic [3:0] carrier_clock;

  for (genvar band = 0; band < 4; band++) begin : g_rate
    logic [31:0] code_register;
    logic [31:0] carrier_register;

    trk_clock_gate u_code_gate (
      .clk         (data_clk),
      .enable      (launch || fold_write[band]),
      .test_enable (scan_en),
      .gclk        (code_clock[band])
    );

    trk_clock_gate u_carrier_gate (
      .clk         (data_clk),
      .enable      (launch || carrier_write[band]),
      .test_enable (scan_en),
      .gclk        (carrier_clock[band])
    );

    always_ff @(posedge code_clock[band]) begin
      code_register <= launch ? code_nominal(2'(band)) : code_sum;
    end

    always_ff @(posedge carrier_clock[band]) begin
      if (launch) begin
        carrier_register <= lock_set[band] ? 32'(signed'(carrier_error[band])) <<< 2 : 32'd0;
      end else begin
        carrier_register <= carrier_sum;
      end
    end

    assign code_rate[band] = code_register;
    assign carrier_rate[band] = carrier_register;
  end

  logic unused_bits;

  assign unused_bits = ^{product[49:48], product[9:0], carrier_total[0]};

endmodule
