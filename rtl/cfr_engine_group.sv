// ============================================================================
// cfr_engine_group.sv : points of one butterfly pair
// ============================================================================
module cfr_engine_group (
  input  logic [3:0]      stage,
  input  logic [7:0]      group,
  output logic [3:0][7:0] row,
  output logic [3:0][1:0] bank
);

  logic [7:0]      low_mask;
  logic [9:0]      half_mask;
  logic [9:0]      quarter_mask;
  logic [9:0]      base;
  logic [3:0][9:0] point;

  // Strides of the stage
  // The last stage pairs neighbours (a, a+1) and (a+2, a+3) instead of
  // using half a point as its second offset.
  assign low_mask     = 8'hFF >> stage;
  assign half_mask    = (stage == 4'd9) ? 10'd1 : (10'd512 >> stage);
  assign quarter_mask = (stage == 4'd9) ? 10'd2 : (10'd256 >> stage);

  // First point, with zeros at both stride bits
  assign base = {2'b00, group & low_mask} | {group & ~low_mask, 2'b00};

  // Points a, a+S, a+S/2 and a+3S/2
  assign point[0] = base;
  assign point[1] = base | half_mask;
  assign point[2] = base | quarter_mask;
  assign point[3] = base | half_mask | quarter_mask;

  // Banks and rows
  for (genvar i = 0; i < 4; i++) begin : gen_point
    assign row[i] = point[i][9:2];

    cfr_engine_bank u_bank (
      .point (point[i]),
      .bank  (bank[i])
    );
  end

endmodule
