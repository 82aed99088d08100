// Captiva-BQ reference model

package bq_ref_pkg;

  import bq_pkg::*;

  // configuration as software applies it
  typedef struct {
    bit enable;
    int origin_x;
    int origin_y;
    int origin_z;
    int cell_shift;
    int radius;
    int group_size;
    int tile_points;
    int tile_queries;
  } ref_config_t;

  function automatic ref_config_t default_config();
    ref_config_t config_value;
    config_value.enable = 1'b0;
    config_value.origin_x = 0;
    config_value.origin_y = 0;
    config_value.origin_z = 0;
    config_value.cell_shift = 4;
    config_value.radius = 16;
    config_value.group_size = 32;
    config_value.tile_points = 2048;
    config_value.tile_queries = 512;
    return config_value;
  endfunction

  function automatic string config_text(ref_config_t config_value);
    return $sformatf("enable %0d origin (%0d,%0d,%0d) shift %0d radius %0d group %0d points %0d queries %0d",
                     config_value.enable, config_value.origin_x, config_value.origin_y, config_value.origin_z,
                     config_value.cell_shift, config_value.radius, config_value.group_size,
                     config_value.tile_points, config_value.tile_queries);
  endfunction

  function automatic bit config_equal(ref_config_t a, ref_config_t b);
    return a.enable == b.enable && a.origin_x == b.origin_x && a.origin_y == b.origin_y &&
           a.origin_z == b.origin_z && a.cell_shift == b.cell_shift && a.radius == b.radius &&
           a.group_size == b.group_size && a.tile_points == b.tile_points &&
           a.tile_queries == b.tile_queries;
  endfunction

  // walk order, (dz, dy, dx): own cell, faces, edges, corners
  localparam int WALK_CELLS = 27;
  localparam int WALK_DZ [WALK_CELLS] = '{ 0,
    -1,  0,  0,  0,  0,  1,
    -1, -1, -1, -1,  0,  0,  0,  0,  1,  1,  1,  1,
    -1, -1, -1, -1,  1,  1,  1,  1};
  localparam int WALK_DY [WALK_CELLS] = '{ 0,
     0, -1,  0,  0,  1,  0,
    -1,  0,  0,  1, -1, -1,  1,  1, -1,  0,  0,  1,
    -1, -1,  1,  1, -1, -1,  1,  1};
  localparam int WALK_DX [WALK_CELLS] = '{ 0,
     0,  0, -1,  1,  0,  0,
     0, -1,  1,  0, -1,  1, -1,  1,  0, -1,  1,  0,
    -1,  1, -1,  1, -1,  1, -1,  1};

  // signed 16-bit field of a packed word
  function automatic int coordinate(logic [15:0] bits);
    return int'(signed'(bits));
  endfunction

  // cell on one axis, 17-bit difference with arithmetic shift
  function automatic int cell_of(int value, int origin, int shift);
    int difference;
    difference = value - origin;
    return difference >>> shift;
  endfunction

  function automatic bit in_grid(int cell_x, int cell_y, int cell_z);
    return cell_x >= 0 && cell_x < GRID_X && cell_y >= 0 && cell_y < GRID_Y &&
           cell_z >= 0 && cell_z < GRID_Z;
  endfunction

  function automatic int parity_of(int cell_x, int cell_y);
    return ((cell_y & 1) << 1) | (cell_x & 1);
  endfunction

  function automatic int table_address(int cell_x, int cell_y, int cell_z);
    return ((cell_z & 3) << 6) | (((cell_y >> 1) & 7) << 3) | ((cell_x >> 1) & 7);
  endfunction

  // one tile under one configuration
  class tile_model;
    ref_config_t config_value;
    int id;
    int points;
    int point_x [2048];
    int point_y [2048];
    int point_z [2048];
    bit kept [2048];
    int outside_drops;
    int parity_drops;
    int parity_points [4];
    int cell_count [4][256];
    int cell_start [4][256];
    int slot_index [4][512];

    // bench bookkeeping
    tile_model alternative;
    int choice;
    int queries_pushed;
    bit centroid_seen [logic [47:0]];
    longint dma_position;

    function new(ref_config_t config_value, int id);
      this.config_value = config_value;
      this.id = id;
      points = 0;
      alternative = null;
      choice = -1;
      queries_pushed = 0;
      dma_position = -1;
    endfunction

    function void add_point(logic [47:0] data);
      point_x[points] = coordinate(data[15:0]);
      point_y[points] = coordinate(data[31:16]);
      point_z[points] = coordinate(data[47:32]);
      points++;
    endfunction

    function logic [47:0] point_data(int index);
      return {point_z[index][15:0], point_y[index][15:0], point_x[index][15:0]};
    endfunction

    // bin the tile like count, prefix and scatter passes
    function void build();
      int cell_x;
      int cell_y;
      int cell_z;
      int parity;
      int address;
      int running;
      int write_pointer [4][256];

      outside_drops = 0;
      parity_drops = 0;
      for (int parity_index = 0; parity_index < 4; parity_index++) begin
        parity_points[parity_index] = 0;
        for (int entry = 0; entry < 256; entry++)
          cell_count[parity_index][entry] = 0;
      end

      for (int index = 0; index < points; index++) begin
        cell_x = cell_of(point_x[index], config_value.origin_x, config_value.cell_shift);
        cell_y = cell_of(point_y[index], config_value.origin_y, config_value.cell_shift);
        cell_z = cell_of(point_z[index], config_value.origin_z, config_value.cell_shift);
        kept[index] = 1'b0;
        if (!in_grid(cell_x, cell_y, cell_z)) begin
          outside_drops++;
        end else begin
          parity = parity_of(cell_x, cell_y);
          if (parity_points[parity] >= PARITY_POINTS) begin
            parity_drops++;
          end else begin
            parity_points[parity]++;
            kept[index] = 1'b1;
            cell_count[parity][table_address(cell_x, cell_y, cell_z)]++;
          end
        end
      end

      for (int parity_index = 0; parity_index < 4; parity_index++) begin
        running = 0;
        for (int entry = 0; entry < 256; entry++) begin
          cell_start[parity_index][entry] = running;
          write_pointer[parity_index][entry] = running;
          running += cell_count[parity_index][entry];
        end
      end

      for (int index = 0; index < points; index++) begin
        if (kept[index]) begin
          cell_x = cell_of(point_x[index], config_value.origin_x, config_value.cell_shift);
          cell_y = cell_of(point_y[index], config_value.origin_y, config_value.cell_shift);
          cell_z = cell_of(point_z[index], config_value.origin_z, config_value.cell_shift);
          parity = parity_of(cell_x, cell_y);
          address = table_address(cell_x, cell_y, cell_z);
          slot_index[parity][write_pointer[parity][address]] = index;
          write_pointer[parity][address]++;
        end
      end
    endfunction

    function bit is_hit(int index, int centroid_x, int centroid_y, int centroid_z);
      longint dx;
      longint dy;
      longint dz;
      longint radius;
      dx = point_x[index] - centroid_x;
      dy = point_y[index] - centroid_y;
      dz = point_z[index] - centroid_z;
      radius = config_value.radius;
      return dx * dx + dy * dy + dz * dz <= radius * radius;
    endfunction

    // first GROUP_SIZE hits in walk order
    function int find_group(logic [47:0] centroid, output int index [MAX_GROUP]);
      int centroid_x;
      int centroid_y;
      int centroid_z;
      int home_x;
      int home_y;
      int home_z;
      int cell_x;
      int cell_y;
      int cell_z;
      int parity;
      int address;
      int point;
      int count;

      centroid_x = coordinate(centroid[15:0]);
      centroid_y = coordinate(centroid[31:16]);
      centroid_z = coordinate(centroid[47:32]);
      home_x = cell_of(centroid_x, config_value.origin_x, config_value.cell_shift);
      home_y = cell_of(centroid_y, config_value.origin_y, config_value.cell_shift);
      home_z = cell_of(centroid_z, config_value.origin_z, config_value.cell_shift);
      count = 0;
      for (int slot = 0; slot < MAX_GROUP; slot++)
        index[slot] = 0;

      for (int step = 0; step < WALK_CELLS; step++) begin
        cell_x = home_x + WALK_DX[step];
        cell_y = home_y + WALK_DY[step];
        cell_z = home_z + WALK_DZ[step];
        if (in_grid(cell_x, cell_y, cell_z)) begin
          parity = parity_of(cell_x, cell_y);
          address = table_address(cell_x, cell_y, cell_z);
          for (int slot = 0; slot < cell_count[parity][address]; slot++) begin
            point = slot_index[parity][cell_start[parity][address] + slot];
            if (count < config_value.group_size && is_hit(point, centroid_x, centroid_y, centroid_z)) begin
              index[count] = point;
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    // grp_data as the block must send it
    function logic [OUTPUT_BITS-1:0] group_word(logic [55:0] query);
      int index [MAX_GROUP];
      int count;
      logic [OUTPUT_BITS-1:0] word;

      count = find_group(query[47:0], index);
      word = '0;
      word[OUTPUT_BITS-1 -: TAG_BITS] = query[55:48];
      word[GROUP_BITS-1 -: COUNT_BITS] = COUNT_BITS'(count);
      for (int slot = 0; slot < MAX_GROUP; slot++)
        word[slot * INDEX_BITS +: INDEX_BITS] = INDEX_BITS'(slot < count ? index[slot] : index[0]);
      return word;
    endfunction

    // Count the cells, bank words and lane slots that a walk reads up to its stop.
    // This estimates the design's activity, which the bench cannot see.
    function void walk_reads(logic [47:0] centroid, output int words, output int slots, output int cells);
      int centroid_x;
      int centroid_y;
      int centroid_z;
      int home_x;
      int home_y;
      int home_z;
      int cell_x;
      int cell_y;
      int cell_z;
      int parity;
      int address;
      int first;
      int last;
      int hits;

      centroid_x = coordinate(centroid[15:0]);
      centroid_y = coordinate(centroid[31:16]);
      centroid_z = coordinate(centroid[47:32]);
      home_x = cell_of(centroid_x, config_value.origin_x, config_value.cell_shift);
      home_y = cell_of(centroid_y, config_value.origin_y, config_value.cell_shift);
      home_z = cell_of(centroid_z, config_value.origin_z, config_value.cell_shift);
      words = 0;
      slots = 0;
      cells = 0;
      hits = 0;

      for (int step = 0; step < WALK_CELLS && hits < config_value.group_size; step++) begin
        cell_x = home_x + WALK_DX[step];
        cell_y = home_y + WALK_DY[step];
        cell_z = home_z + WALK_DZ[step];
        if (reads_cell(centroid_x, centroid_y, centroid_z, cell_x, cell_y, cell_z)) begin
          parity = parity_of(cell_x, cell_y);
          address = table_address(cell_x, cell_y, cell_z);
          cells++;
          first = cell_start[parity][address];
          last = first + cell_count[parity][address] - 1;
          for (int word = first >> 1; word <= last >> 1 && hits < config_value.group_size; word++) begin
            words++;
            for (int half = 0; half < 2; half++) begin
              if (2 * word + half >= first && 2 * word + half <= last) begin
                slots++;
                if (is_hit(slot_index[parity][2 * word + half], centroid_x, centroid_y, centroid_z))
                  hits++;
              end
            end
          end
        end
      end
    endfunction

    // Return the banks of the cells that a walk reaches, one bit per parity, also past a
    // stop at the group size. The cell table of a parity serves the same cells as its bank.
    function int walk_banks(logic [47:0] centroid);
      int centroid_x;
      int centroid_y;
      int centroid_z;
      int cell_x;
      int cell_y;
      int cell_z;
      int banks;

      centroid_x = coordinate(centroid[15:0]);
      centroid_y = coordinate(centroid[31:16]);
      centroid_z = coordinate(centroid[47:32]);
      banks = 0;
      for (int step = 0; step < WALK_CELLS; step++) begin
        cell_x = cell_of(centroid_x, config_value.origin_x, config_value.cell_shift) + WALK_DX[step];
        cell_y = cell_of(centroid_y, config_value.origin_y, config_value.cell_shift) + WALK_DY[step];
        cell_z = cell_of(centroid_z, config_value.origin_z, config_value.cell_shift) + WALK_DZ[step];
        if (reads_cell(centroid_x, centroid_y, centroid_z, cell_x, cell_y, cell_z))
          banks |= 1 << parity_of(cell_x, cell_y);
      end
      return banks;
    endfunction

    // a cell is read when it lies in the grid, holds points and is within the radius
    function bit reads_cell(int centroid_x, int centroid_y, int centroid_z, int cell_x, int cell_y, int cell_z);
      longint reach;
      longint radius;
      if (!in_grid(cell_x, cell_y, cell_z))
        return 1'b0;
      reach = box_distance(centroid_x, config_value.origin_x, cell_x) +
              box_distance(centroid_y, config_value.origin_y, cell_y) +
              box_distance(centroid_z, config_value.origin_z, cell_z);
      radius = config_value.radius;
      return cell_count[parity_of(cell_x, cell_y)][table_address(cell_x, cell_y, cell_z)] > 0 && reach <= radius * radius;
    endfunction

    // squared distance from a coordinate to a cell's span on one axis
    function longint box_distance(int value, int origin, int cell_index);
      longint low;
      longint high;
      longint distance;
      low = longint'(origin) + (longint'(cell_index) <<< config_value.cell_shift);
      high = low + (longint'(1) <<< config_value.cell_shift) - 1;
      if (value < low)
        distance = low - value;
      else if (value > high)
        distance = value - high;
      else
        distance = 0;
      return distance * distance;
    endfunction
  endclass

  // largest value of POINTS_DROPPED and PARITY_DROPS
  localparam int DROP_COUNT_LIMIT = 65535;

  // ERROR and the drop counters, from the tiles run since the configuration in force took effect
  class drop_record;
    tile_model tiles [$];

    function void clear();
      tiles.delete();
    endfunction

    function void add(tile_model tile);
      tiles.push_back(tile);
    endfunction

    // An accepted apply takes effect after every tile whose first point the block has
    // already taken, and ahead of every tile whose DMA has not reached the block yet.
    function void take(longint points_consumed);
      tile_model later [$];
      foreach (tiles[index])
        if (tiles[index].dma_position < 0 || tiles[index].dma_position >= points_consumed)
          later.push_back(tiles[index]);
      tiles = later;
    endfunction

    function int points_dropped();
      longint total;
      total = 0;
      foreach (tiles[index])
        total += tiles[index].outside_drops;
      return total > DROP_COUNT_LIMIT ? DROP_COUNT_LIMIT : int'(total);
    endfunction

    function int parity_drops();
      longint total;
      total = 0;
      foreach (tiles[index])
        total += tiles[index].parity_drops;
      return total > DROP_COUNT_LIMIT ? DROP_COUNT_LIMIT : int'(total);
    endfunction

    function bit parity_error();
      foreach (tiles[index])
        if (tiles[index].parity_drops > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // A tile started while an apply is on its way can run before or after the apply takes
    // effect, so the counts are known again only once a later apply or a core reset clears it.
    function bit exact();
      foreach (tiles[index])
        if (tiles[index].alternative != null)
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage
