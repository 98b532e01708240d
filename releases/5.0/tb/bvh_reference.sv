// BVH reference model

`timescale 1ns/1ps

package bvh_reference;

  // size of the top under test
`ifdef DALETH_LARGE
  localparam int INSTANCES = 1024;
`else
  localparam int INSTANCES = 512;
`endif

  // widths and bounds that follow from it
  localparam int SLOTS = INSTANCES - 1;
  localparam int INDEX_BITS = $clog2(INSTANCES);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int LINK_BITS = INDEX_BITS + 2;
  localparam int LINKS_BITS = 2 * LINK_BITS + 1;
  localparam int LEAF_BIT = LINK_BITS - 1;
  localparam int PAIR_BIT = INDEX_BITS;
  localparam int KIND_BIT = LINKS_BITS - 1;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [LINK_BITS-1:0] link_t;

  typedef struct packed {
    logic [LINKS_BITS-1:0] links;
    index_t                index;
    logic [95:0]           box;
  } expected_record_t;

  // box arithmetic
  function automatic logic [95:0] union_box(logic [95:0] a, logic [95:0] b);
    logic [95:0] result;
    for (int axis = 0; axis < 3; axis++) begin
      result[16 * axis +: 16] = (a[16 * axis +: 16] < b[16 * axis +: 16]) ? a[16 * axis +: 16] : b[16 * axis +: 16];
      result[16 * axis + 48 +: 16] = (a[16 * axis + 48 +: 16] > b[16 * axis + 48 +: 16]) ? a[16 * axis + 48 +: 16] : b[16 * axis + 48 +: 16];
    end
    return result;
  endfunction

  function automatic logic [15:0] extent(logic [95:0] box, int axis);
    logic [15:0] low;
    logic [15:0] high;
    low = box[16 * axis +: 16];
    high = box[16 * axis + 48 +: 16];
    return high - low;
  endfunction

  function automatic logic [33:0] half_area(logic [95:0] box);
    longint dx;
    longint dy;
    longint dz;
    longint sum;
    dx = longint'(extent(box, 0));
    dy = longint'(extent(box, 1));
    dz = longint'(extent(box, 2));
    sum = dx * dy + dy * dz + dz * dx;
    return sum[33:0];
  endfunction

  function automatic longint quantized_area(logic [47:0] qbox);
    longint d [3];
    for (int axis = 0; axis < 3; axis++) begin
      logic [7:0] low;
      logic [7:0] high;
      low = qbox[8 * axis +: 8];
      high = qbox[8 * axis + 24 +: 8];
      d[axis] = longint'(8'(high - low));
    end
    return d[0] * d[1] + d[1] * d[2] + d[2] * d[0];
  endfunction

  function automatic logic [47:0] union_qbox(logic [47:0] a, logic [47:0] b);
    logic [47:0] result;
    for (int axis = 0; axis < 3; axis++) begin
      result[8 * axis +: 8] = (a[8 * axis +: 8] < b[8 * axis +: 8]) ? a[8 * axis +: 8] : b[8 * axis +: 8];
      result[8 * axis + 24 +: 8] = (a[8 * axis + 24 +: 8] > b[8 * axis + 24 +: 8]) ? a[8 * axis + 24 +: 8] : b[8 * axis + 24 +: 8];
    end
    return result;
  endfunction

  // A rebuilt subtree of more than this many instances sets STATUS.large_rebuild.
  localparam int LARGE_SUBTREE_BOUND = 64;

  // SAH depth limit of a subtree, from its root's instance count
  function automatic int sah_limit(int root_count);
    int limit;
    limit = 4;
    for (int size = 64; size < root_count; size = 2 * size)
      limit++;
    return limit;
  endfunction

  function automatic link_t child_link(int count, int first, int slot);
    if (count == 1)
      return {1'b1, 1'b0, index_t'(first)};
    if (count == 2)
      return {1'b1, 1'b1, index_t'(first)};
    return {1'b0, 1'b0, index_t'(slot)};
  endfunction

  class bvh_model;

    // stores
    logic [95:0] instance_box [INSTANCES];
    logic [95:0] node_box [SLOTS];
    int          node_first [SLOTS];
    int          node_count [SLOTS];
    bit          node_valid [SLOTS];
    logic [33:0] link_area [SLOTS];
    link_t       link_left [SLOTS];
    link_t       link_right [SLOTS];
    bit          link_valid [SLOTS];
    index_t      leaf_entry [INSTANCES];

    // engine state
    bit tree_valid;
    int built_count;
    bit degraded [SLOTS];
    int rebuilt_count;
    bit large_rebuild;

    expected_record_t records [$];

    function new();
      for (int i = 0; i < INSTANCES; i++) begin
        instance_box[i] = '0;
        leaf_entry[i] = '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        clear_slot(s);
        degraded[s] = 0;
      end
      tree_valid = 0;
      built_count = 0;
      rebuilt_count = 0;
      large_rebuild = 0;
    endfunction

    function void clear_slot(int slot);
      node_box[slot] = '0;
      node_first[slot] = 0;
      node_count[slot] = 0;
      node_valid[slot] = 0;
      link_area[slot] = '0;
      link_left[slot] = '0;
      link_right[slot] = '0;
      link_valid[slot] = 0;
    endfunction

    function void engine_reset();
      tree_valid = 0;
    endfunction

    function logic [31:0] leaf_word(int word);
      logic [31:0] value;
      value = '0;
      value[INDEX_BITS - 1:0] = leaf_entry[2 * word];
      value[16 +: INDEX_BITS] = leaf_entry[2 * word + 1];
      return value;
    endfunction

    function logic [95:0] range_box(int first, int count);
      logic [95:0] box;
      box = instance_box[leaf_entry[first]];
      for (int q = first + 1; q < first + count; q++)
        box = union_box(box, instance_box[leaf_entry[q]]);
      return box;
    endfunction

    function void push_record(logic kind, logic [LINKS_BITS - 2:0] links, int index, logic [95:0] box);
      expected_record_t record;
      record.links = {kind, links};
      record.index = index_t'(index);
      record.box = box;
      records.push_back(record);
    endfunction

    // quantize against the node
    function logic [47:0] quantize(logic [95:0] box, logic [95:0] node, longint reciprocal);
      logic [47:0] qbox;
      for (int axis = 0; axis < 3; axis++) begin
        longint low_offset;
        longint high_offset;
        longint qlow;
        longint qhigh;
        low_offset = longint'(16'(box[16 * axis +: 16] - node[16 * axis +: 16]));
        high_offset = longint'(16'(box[16 * axis + 48 +: 16] - node[16 * axis +: 16]));
        qlow = (low_offset * reciprocal) >> 16;
        qhigh = (high_offset * reciprocal + 65535) >> 16;
        if (qhigh > 255)
          qhigh = 255;
        qbox[8 * axis +: 8] = qlow[7:0];
        qbox[8 * axis + 24 +: 8] = qhigh[7:0];
      end
      return qbox;
    endfunction

    // centroid bin
    function int centroid_bin(logic [95:0] box, logic [95:0] node, int axis, longint reciprocal);
      logic [47:0] qbox;
      qbox = quantize(box, node, reciprocal);
      return (int'(qbox[8 * axis +: 8]) + int'(qbox[8 * axis + 24 +: 8])) >> 5;
    endfunction

    function longint node_reciprocal(logic [95:0] node);
      longint largest;
      longint value;
      largest = longint'(extent(node, 0));
      if (longint'(extent(node, 1)) > largest)
        largest = longint'(extent(node, 1));
      if (longint'(extent(node, 2)) > largest)
        largest = longint'(extent(node, 2));
      value = (longint'(1) << 24) / (largest + 1);
      return (value > 65535) ? 65535 : value;
    endfunction

    // add a bin to a side
    function void merge_side(inout int count, inout logic [47:0] qbox, input int bin_count, input logic [47:0] bin_qbox);
      if (bin_count == 0)
        return;
      qbox = (count == 0) ? bin_qbox : union_qbox(qbox, bin_qbox);
      count += bin_count;
    endfunction

    // split choice and exchange, returning the left count
    function int split_node(int first, int count, logic [95:0] node, int depth, int limit);
      longint reciprocal;
      int bin_count [3][16];
      logic [47:0] bin_qbox [3][16];
      bit found;
      longint best_cost;
      int best_axis;
      int best_split;
      int left_count_best;
      int left_count [3][16];
      int right_count [3][16];
      logic [47:0] left_qbox [3][16];
      logic [47:0] right_qbox [3][16];
      int left_right [$];
      int right_left [$];

      if (depth >= limit)
        return count >> 1;

      // bin every instance
      reciprocal = node_reciprocal(node);
      for (int axis = 0; axis < 3; axis++)
        for (int bin = 0; bin < 16; bin++)
          bin_count[axis][bin] = 0;
      for (int q = first; q < first + count; q++) begin
        logic [95:0] box;
        logic [47:0] qbox;
        box = instance_box[leaf_entry[q]];
        qbox = quantize(box, node, reciprocal);
        for (int axis = 0; axis < 3; axis++) begin
          int bin;
          bin = (int'(qbox[8 * axis +: 8]) + int'(qbox[8 * axis + 24 +: 8])) >> 5;
          if (bin_count[axis][bin] == 0)
            bin_qbox[axis][bin] = qbox;
          else
            bin_qbox[axis][bin] = union_qbox(bin_qbox[axis][bin], qbox);
          bin_count[axis][bin]++;
        end
      end

      // gather both sides of every split
      for (int axis = 0; axis < 3; axis++) begin
        int side_count;
        logic [47:0] side_qbox;
        side_count = 0;
        side_qbox = '0;
        for (int split = 1; split < 16; split++) begin
          merge_side(side_count, side_qbox, bin_count[axis][split - 1], bin_qbox[axis][split - 1]);
          left_count[axis][split] = side_count;
          left_qbox[axis][split] = side_qbox;
        end
        side_count = 0;
        side_qbox = '0;
        for (int split = 15; split >= 1; split--) begin
          merge_side(side_count, side_qbox, bin_count[axis][split], bin_qbox[axis][split]);
          right_count[axis][split] = side_count;
          right_qbox[axis][split] = side_qbox;
        end
      end

      // pick the cheapest split
      found = 0;
      best_cost = 0;
      best_axis = 0;
      best_split = 0;
      left_count_best = 0;
      for (int axis = 0; axis < 3; axis++) begin
        for (int split = 1; split < 16; split++) begin
          longint cost;
          if (left_count[axis][split] == 0 || right_count[axis][split] == 0)
            continue;
          cost = quantized_area(left_qbox[axis][split]) * longint'(left_count[axis][split])
               + quantized_area(right_qbox[axis][split]) * longint'(right_count[axis][split]);
          if (!found || cost < best_cost) begin
            found = 1;
            best_cost = cost;
            best_axis = axis;
            best_split = split;
            left_count_best = left_count[axis][split];
          end
        end
      end
      if (!found)
        return count >> 1;

      // exchange misplaced entries pairwise
      for (int q = first; q < first + left_count_best; q++)
        if (centroid_bin(instance_box[leaf_entry[q]], node, best_axis, reciprocal) >= best_split)
          left_right.push_back(q);
      for (int q = first + count - 1; q >= first + left_count_best; q--)
        if (centroid_bin(instance_box[leaf_entry[q]], node, best_axis, reciprocal) < best_split)
          right_left.push_back(q);
      for (int j = 0; j < left_right.size(); j++) begin
        index_t entry;
        entry = leaf_entry[left_right[j]];
        leaf_entry[left_right[j]] = leaf_entry[right_left[j]];
        leaf_entry[right_left[j]] = entry;
      end
      return left_count_best;
    endfunction

    // rebuild a subtree in place
    function void rebuild_subtree(int root, int first, int count, logic [95:0] root_box);
      int stack_slot [$];
      int stack_first [$];
      int stack_count [$];
      int stack_depth [$];
      logic [95:0] stack_box [$];
      int slot;
      int node_first_position;
      int n;
      int depth;
      int limit;
      logic [95:0] box;
      bit running;

      // fix the limit once for the whole subtree
      limit = sah_limit(count);
      slot = root;
      node_first_position = first;
      n = count;
      depth = 0;
      box = root_box;
      running = 1;
      while (running) begin
        int left_count;
        int right_count;
        int left_slot;
        int right_slot;
        link_t left;
        link_t right;
        logic [95:0] left_box;
        logic [95:0] right_box;

        left_count = split_node(node_first_position, n, box, depth, limit);
        right_count = n - left_count;
        left_slot = slot + 1;
        right_slot = slot + left_count;
        left = child_link(left_count, node_first_position, left_slot);
        right = child_link(right_count, node_first_position + left_count, right_slot);
        left_box = range_box(node_first_position, left_count);
        right_box = range_box(node_first_position + left_count, right_count);

        // write node, holes and record
        if (left_count == 2)
          clear_slot(left_slot);
        if (right_count == 2)
          clear_slot(right_slot);
        node_box[slot] = box;
        node_first[slot] = node_first_position;
        node_count[slot] = n;
        node_valid[slot] = 1;
        link_area[slot] = half_area(box);
        link_left[slot] = left;
        link_right[slot] = right;
        link_valid[slot] = 1;
        push_record(1'b0, {right, left}, slot, box);

        // next node, smaller child first
        if (left_count >= 3 && right_count >= 3) begin
          if (right_count < left_count) begin
            stack_slot.push_back(left_slot);
            stack_first.push_back(node_first_position);
            stack_count.push_back(left_count);
            stack_box.push_back(left_box);
            stack_depth.push_back(depth + 1);
            slot = right_slot;
            node_first_position = node_first_position + left_count;
            n = right_count;
            box = right_box;
          end else begin
            stack_slot.push_back(right_slot);
            stack_first.push_back(node_first_position + left_count);
            stack_count.push_back(right_count);
            stack_box.push_back(right_box);
            stack_depth.push_back(depth + 1);
            slot = left_slot;
            n = left_count;
            box = left_box;
          end
          depth = depth + 1;
        end else if (left_count >= 3) begin
          slot = left_slot;
          n = left_count;
          box = left_box;
          depth = depth + 1;
        end else if (right_count >= 3) begin
          slot = right_slot;
          node_first_position = node_first_position + left_count;
          n = right_count;
          box = right_box;
          depth = depth + 1;
        end else if (stack_slot.size() > 0) begin
          slot = stack_slot.pop_back();
          node_first_position = stack_first.pop_back();
          n = stack_count.pop_back();
          box = stack_box.pop_back();
          depth = stack_depth.pop_back();
        end else begin
          running = 0;
        end
      end

      // emit the leaf order of the range
      for (int word = first >> 1; word <= (first + count - 1) >> 1; word++)
        push_record(1'b1, '0, word, {64'b0, leaf_word(word)});
    endfunction

    function void build(int count);
      logic [95:0] root_box;
      tree_valid = 0;
      for (int s = 0; s < SLOTS; s++)
        degraded[s] = 0;
      for (int word = 0; word < (count + 1) / 2; word++) begin
        leaf_entry[2 * word] = index_t'(2 * word);
        leaf_entry[2 * word + 1] = (2 * word + 1 < count) ? index_t'(2 * word + 1) : '0;
      end
      root_box = range_box(0, count);
      rebuild_subtree(0, 0, count, root_box);
      rebuilt_count = 1;
      large_rebuild = (count > LARGE_SUBTREE_BOUND);
      tree_valid = 1;
      built_count = count;
    endfunction

    // refit, returning 1 when refused
    function bit refit(int count, int ratio);
      int cursor;
      if (!tree_valid || count != built_count) begin
        large_rebuild = 0;
        return 1;
      end
      for (int s = 0; s < SLOTS; s++)
        degraded[s] = 0;
      rebuilt_count = 0;
      large_rebuild = 0;

      // walk bottom-up
      for (int slot = count - 2; slot >= 0; slot--) begin
        logic [95:0] child_box [2];
        int child_first [2];
        int child_count [2];
        logic [95:0] box;
        longint grown;
        longint allowed;
        if (!link_valid[slot])
          continue;
        for (int side = 0; side < 2; side++) begin
          link_t link;
          int index;
          link = (side == 0) ? link_left[slot] : link_right[slot];
          index = int'(link[INDEX_BITS - 1:0]);
          if (!link[LEAF_BIT]) begin
            child_box[side] = node_box[index];
            child_first[side] = node_first[index];
            child_count[side] = node_count[index];
          end else if (!link[PAIR_BIT]) begin
            child_box[side] = instance_box[leaf_entry[index]];
            child_first[side] = index;
            child_count[side] = 1;
          end else begin
            child_box[side] = union_box(instance_box[leaf_entry[index]], instance_box[leaf_entry[index + 1]]);
            child_first[side] = index;
            child_count[side] = 2;
          end
        end
        box = union_box(child_box[0], child_box[1]);
        node_box[slot] = box;
        node_first[slot] = child_first[0];
        node_count[slot] = child_count[0] + child_count[1];
        node_valid[slot] = 1;
        push_record(1'b0, {link_right[slot], link_left[slot]}, slot, box);
        grown = 16 * longint'(half_area(box));
        allowed = longint'(ratio) * longint'(link_area[slot]);
        degraded[slot] = (grown > allowed);
      end

      // rebuild every topmost degraded subtree
      cursor = 0;
      while (1) begin
        int root;
        root = -1;
        for (int s = cursor; s <= count - 2; s++)
          if (degraded[s]) begin
            root = s;
            break;
          end
        if (root < 0)
          break;
        rebuild_subtree(root, node_first[root], node_count[root], node_box[root]);
        rebuilt_count++;
        if (node_count[root] > LARGE_SUBTREE_BOUND)
          large_rebuild = 1;
        cursor = root + node_count[root] - 1;
      end
      return 0;
    endfunction

  endclass

endpackage
