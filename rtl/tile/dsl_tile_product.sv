// Carry-save sum of two signed 16 x 17 products, the second one added or subtracted.
module dsl_tile_product (
  input  logic [15:0] first_u,
  input  logic [16:0] first_h,
  input  logic [15:0] second_u,
  input  logic [16:0] second_h,
  input  logic        subtract,
  output logic [35:0] sum,
  output logic [35:3] carry          // bits 2 to 0 are always zero
);

  logic [35:0] rows [18];
  logic [35:0] node [50];

  // PARTIAL PRODUCTS
  // Radix-4 Booth digits of u select 0, h or 2h. A negative digit inverts its row and adds one
  // at the row's lowest weight. Subtracting the second product flips the sign of its digits.
  for (genvar p = 0; p < 2; p++) begin : product
    logic [15:0] u;
    logic [16:0] h;
    logic        flip;
    logic [16:0] booth;
    logic [7:0]  negative;

    assign u = p == 0 ? first_u : second_u;
    assign h = p == 0 ? first_h : second_h;
    assign flip = p == 1 && subtract;
    assign booth = {u, 1'b0};

    for (genvar j = 0; j < 8; j++) begin : digit
      logic        one;
      logic        two;
      logic [17:0] magnitude;
      logic [17:0] row;

      assign one = booth[2 * j + 1] ^ booth[2 * j];
      assign two = (booth[2 * j + 2] ^ booth[2 * j + 1]) && !one;
      assign negative[j] = booth[2 * j + 2] ^ flip;
      assign magnitude = one ? {h[16], h} : (two ? {h, 1'b0} : 18'd0);
      assign row = magnitude ^ {18{negative[j]}};
      assign rows[8 * p + j] = {{18{row[17]}}, row} << (2 * j);
    end

    always_comb begin
      rows[16 + p] = '0;
      for (int j = 0; j < 8; j++) begin
        rows[16 + p][2 * j] = negative[j];
      end
    end
  end

  // CARRY-SAVE TREE
  // Compressor k takes nodes 3k to 3k + 2 and appends its sum and carry, which reduces the 18
  // rows to two in six levels.
  always_comb begin
    for (int i = 0; i < 18; i++) begin
      node[i] = rows[i];
    end
    for (int k = 0; k < 16; k++) begin
      node[18 + 2 * k] = node[3 * k] ^ node[3 * k + 1] ^ node[3 * k + 2];
      node[19 + 2 * k] = ((node[3 * k] & node[3 * k + 1]) | (node[3 * k] & node[3 * k + 2])
                         | (node[3 * k + 1] & node[3 * k + 2])) << 1;
    end
  end

  assign sum = node[48];
  assign carry = node[49][35:3];

endmodule
