// Daleth-BVH shared types

package daleth_pkg;

  // bins and split depth
  localparam int BIN_COUNT = 16;
  localparam int BIN_SETS = 4;
  localparam int SAH_DEPTH = 4;
  localparam int SAH_BASE_COUNT = 64;
  localparam int READ_LATENCY = 3;

  // command codes
  localparam logic [1:0] COMMAND_BUILD = 2'd1;
  localparam logic [1:0] COMMAND_REFIT = 2'd2;

  // box: xmin, ymin, zmin, xmax, ymax, zmax from bit 0 up
  typedef logic [95:0] box_t;
  typedef logic [47:0] qbox_t;
  typedef logic [33:0] area_t;

  // coordinate access, axis 0..2, upper selects the maximum
  function automatic logic [15:0] box_coord(box_t box, int axis, bit upper);
    return box[16 * (axis + (upper ? 3 : 0)) +: 16];
  endfunction

  function automatic box_t box_union(box_t a, box_t b);
    box_t result;
    for (int axis = 0; axis < 3; axis++) begin
      result[16 * axis +: 16] = (a[16 * axis +: 16] < b[16 * axis +: 16]) ? a[16 * axis +: 16] : b[16 * axis +: 16];
      result[16 * (axis + 3) +: 16] = (a[16 * (axis + 3) +: 16] > b[16 * (axis + 3) +: 16]) ? a[16 * (axis + 3) +: 16] : b[16 * (axis + 3) +: 16];
    end
    return result;
  endfunction

  function automatic qbox_t qbox_union(qbox_t a, qbox_t b);
    qbox_t result;
    for (int axis = 0; axis < 3; axis++) begin
      result[8 * axis +: 8] = (a[8 * axis +: 8] < b[8 * axis +: 8]) ? a[8 * axis +: 8] : b[8 * axis +: 8];
      result[8 * (axis + 3) +: 8] = (a[8 * (axis + 3) +: 8] > b[8 * (axis + 3) +: 8]) ? a[8 * (axis + 3) +: 8] : b[8 * (axis + 3) +: 8];
    end
    return result;
  endfunction

  // exact half surface area, combinational reference; pipeline it where timing needs
  function automatic area_t half_area(box_t box);
    logic [15:0] dx, dy, dz;
    dx = box[63:48] - box[15:0];
    dy = box[79:64] - box[31:16];
    dz = box[95:80] - box[47:32];
    return area_t'(32'(dx) * 32'(dy)) + area_t'(32'(dy) * 32'(dz)) + area_t'(32'(dz) * 32'(dx));
  endfunction

  function automatic logic [17:0] quantized_area(qbox_t q);
    logic [7:0] dx, dy, dz;
    dx = q[31:24] - q[7:0];
    dy = q[39:32] - q[15:8];
    dz = q[47:40] - q[23:16];
    return 18'(16'(dx) * 16'(dy)) + 18'(16'(dy) * 16'(dz)) + 18'(16'(dz) * 16'(dx));
  endfunction

  // reciprocal of the largest extent: min(65535, floor(2^24 / (extent + 1)))
  function automatic logic [15:0] largest_extent(box_t box);
    logic [15:0] dx, dy, dz, largest;
    dx = box[63:48] - box[15:0];
    dy = box[79:64] - box[31:16];
    dz = box[95:80] - box[47:32];
    largest = dx;
    if (dy > largest) largest = dy;
    if (dz > largest) largest = dz;
    return largest;
  endfunction

  // quantize one coordinate against the node minimum
  function automatic logic [7:0] quantize_low(logic [15:0] value, logic [15:0] node_min, logic [15:0] reciprocal);
    logic [31:0] product;
    product = 32'(value - node_min) * 32'(reciprocal);
    return product[23:16];
  endfunction

  function automatic logic [7:0] quantize_high(logic [15:0] value, logic [15:0] node_min, logic [15:0] reciprocal);
    logic [32:0] product;
    product = 33'(32'(value - node_min) * 32'(reciprocal)) + 33'(16'hFFFF);
    return (product[32:16] > 17'd255) ? 8'd255 : product[23:16];
  endfunction

  function automatic logic [3:0] centroid_bin(logic [7:0] low, logic [7:0] high);
    logic [8:0] sum;
    sum = 9'(low) + 9'(high);
    return sum[8:5];
  endfunction

endpackage
