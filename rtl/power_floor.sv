// ----------------------------------------------------------------------------
// power_floor.sv
// Sum of bin powers outside the eight largest
// ----------------------------------------------------------------------------

module power_floor (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        insert,
  input  logic [47:0] power,
  output logic [53:0] floor_sum
);

  // --------------------------------------------------------------------------
  // Eight largest, sorted
  // --------------------------------------------------------------------------

  // largest[0] holds the greatest power. Each insert pushes out either the
  // new power or the smallest held one, and that value joins the sum, so the
  // sum ends as the total of all but the eight largest.
  logic [47:0] largest [8];
  logic [7:0]  greater;
  logic [47:0] leaving;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      greater[i] = power > largest[i];
    end
  end

  assign leaving = greater[7] ? largest[7] : power;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 0; i < 8; i++) begin
        largest[i] <= '0;
      end
    end else if (insert) begin
      if (greater[0]) begin
        largest[0] <= power;
      end
      for (int i = 1; i < 8; i++) begin
        if (greater[i]) begin
          largest[i] <= greater[i - 1] ? largest[i - 1] : power;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum of the rest
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      floor_sum <= '0;
    end else if (insert) begin
      floor_sum <= floor_sum + 54'(leaving);
    end
  end

endmodule
