// Bit-exact reference model of the engine, from the specification.
package dsl_model_pkg;

  // TYPES
  typedef struct packed {
    logic            long_done;   // done lasts two clk_core cycles
    logic            plain_map;
    logic [3:0]      extent4;     // bit mu set for extent 4
    logic [3:0]      shift;
    logic [7:0][1:0] phase;       // face j = 2 mu + side
    logic [15:0]     twist;
    logic [7:0][2:0] direction;   // code of tile i
  } config_t;

  typedef logic [3:0][3:0] coord_t;        // entry mu holds the coordinate of dimension mu
  typedef logic [3:0][1:0] order_t;        // entry k holds dimension d_k

  typedef struct packed {
    logic signed [63:0] re;
    logic signed [63:0] im;
  } complex_t;

  typedef complex_t [23:0] site_values_t;  // entry 4 * row + spin, row = 2 * color + flavor
  typedef logic [7:0][3:0] bank_count_t;   // tiles served by each bank at one site

  // RUN SELECTION
  // Run header bits [6:5]. Bit 1 leaves the twist out, and bit 0 then has no effect.
  typedef logic [1:0] selection_t;

  localparam selection_t SELECT_TWIST = 2'd0;
  localparam selection_t SELECT_NEGATE = 2'd1;
  localparam selection_t SELECT_HOP = 2'd2;
  localparam selection_t SELECT_HOP_NEGATE = 2'd3;

  localparam longint TILE_LIMIT = (64'sd1 <<< 23) - 1;

  // RANDOM NUMBERS
  // A generator of its own keeps the stimulus identical in every simulator.
  class dsl_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      void'(next());
    endfunction

    function logic [63:0] next();
      logic [63:0] z;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // one 16-bit component within [-amplitude, amplitude - 1], with some corner values
    function logic [15:0] component(int amplitude, int corner_percent);
      if (corner_percent > 0 && chance(corner_percent)) begin
        case (below(6))
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'hffff;
          3: return 16'h0001;
          4: return 16'h0000;
          default: return 16'(-amplitude);
        endcase
      end
      return 16'(int'(next() % 64'(2 * amplitude)) - amplitude);
    endfunction

    function logic [127:0] row(int amplitude, int corner_percent);
      logic [127:0] value;
      for (int k = 0; k < 8; k++)
        value[16 * k +: 16] = component(amplitude, corner_percent);
      return value;
    endfunction

    function logic [127:0] bits128();
      return {next(), next()};
    endfunction
  endclass

  // BANK IMAGES
  class dsl_block;
    logic [127:0] spinor [8][256];
    logic [127:0] link [4][256];

    function new();
      for (int b = 0; b < 8; b++)
        for (int r = 0; r < 256; r++)
          spinor[b][r] = '0;
      for (int d = 0; d < 4; d++)
        for (int r = 0; r < 256; r++)
          link[d][r] = '0;
    endfunction

    // random spinor rows in every bank and random links, unused link bits included
    function void fill(dsl_random rng, int amplitude, int corner_percent);
      for (int b = 0; b < 8; b++)
        for (int r = 0; r < 256; r++)
          spinor[b][r] = rng.row(amplitude, corner_percent);
      for (int d = 0; d < 4; d++)
        for (int r = 0; r < 256; r++)
          link[d][r] = rng.row(32768, corner_percent);
    endfunction
  endclass

  // CONFIGURATION
  function automatic config_t default_config();
    config_t cfg;
    cfg = '0;
    for (int i = 0; i < 8; i++)
      cfg.direction[i] = 3'(i);
    return cfg;
  endfunction

  function automatic logic [255:0] config_header(config_t cfg);
    logic [255:0] header;
    header = '0;
    header[3:0] = 4'd1;
    for (int i = 0; i < 8; i++)
      header[3 * i + 4 +: 3] = cfg.direction[i];
    header[43:28] = cfg.twist;
    for (int j = 0; j < 8; j++)
      header[2 * j + 44 +: 2] = cfg.phase[j];
    header[63:60] = cfg.shift;
    header[67:64] = cfg.extent4;
    header[68] = cfg.plain_map;
    header[69] = cfg.long_done;
    return header;
  endfunction

  function automatic logic [255:0] load_header(bit is_link, int bank, int first, int count);
    logic [255:0] header;
    header = '0;
    header[3:0] = is_link ? 4'd3 : 4'd2;
    header[6:4] = 3'(bank);
    header[15:8] = 8'(first);
    header[24:16] = 9'(count);
    return header;
  endfunction

  function automatic logic [255:0] run_header(bit parity, selection_t selection = SELECT_TWIST);
    logic [255:0] header;
    header = '0;
    header[3:0] = 4'd4;
    header[4] = parity;
    header[6:5] = selection;
    return header;
  endfunction

  // DONE PORT
  // The done register, one clk_core cycle at a time. The run's done (the 1.3 pulse) starts a pulse,
  // which takes a second cycle when long_done is set in its first cycle. A reset request seen by the
  // register drops done in either cycle, and no second cycle follows it.
  typedef enum int {
    DONE_LOW,
    DONE_HIGH,
    DONE_EITHER                    // long_done in force is not known
  } done_level_t;

  class dsl_done_port;
    bit          first_cycle;      // the last cycle was the first of a pulse
    done_level_t second_cycle;     // the level that the pulse gives after its first cycle

    function new();
      first_cycle = 1'b0;
      second_cycle = DONE_LOW;
    endfunction

    // done in the next cycle, unless the run's done starts a new pulse there
    function done_level_t next(bit request);
      if (request || !first_cycle)
        return DONE_LOW;
      return second_cycle;
    endfunction

    // the cycle that has just passed, whether it was a pulse's first, and long_done in force in it
    function void cycle(bit starts, done_level_t long_done);
      first_cycle = starts;
      second_cycle = long_done;
    endfunction

    static function int pulse_cycles(bit long_done);
      return long_done ? 2 : 1;
    endfunction
  endclass

  // MODEL
  // Static methods of a class, which simulators compile once instead of inlining at every call.
  class dsl_model;

    // SHAPE
    static function int extent(config_t cfg, int mu);
      return cfg.extent4[mu] ? 4 : 2;
    endfunction

    static function int volume(config_t cfg);
      return extent(cfg, 0) * extent(cfg, 1) * extent(cfg, 2) * extent(cfg, 3);
    endfunction

    static function int output_sites(config_t cfg);
      return volume(cfg) / 2;
    endfunction

    // extent 4 first, then extent 2, each group in the order x, y, z, t
    static function order_t dimension_order(config_t cfg);
      order_t order;
      int k;
      k = 0;
      for (int mu = 0; mu < 4; mu++)
        if (cfg.extent4[mu]) begin
          order[k] = 2'(mu);
          k++;
        end
      for (int mu = 0; mu < 4; mu++)
        if (!cfg.extent4[mu]) begin
          order[k] = 2'(mu);
          k++;
        end
      return order;
    endfunction

    // BANK FUNCTION AND ROW ADDRESS
    static function int site_index(config_t cfg, coord_t box);
      int n;
      if (cfg.plain_map) begin
        n = (int'(box[3]) * (extent(cfg, 2) + 2) + int'(box[2])) * (extent(cfg, 1) + 2) + int'(box[1]);
        n = n * ((extent(cfg, 0) + 2) / 2) + int'(box[0] >> 1);
      end else begin
        order_t order;
        int q1;
        int q2;
        order = dimension_order(cfg);
        q1 = extent(cfg, order[1]) + 3;
        q2 = extent(cfg, order[2]) + 2;
        n = (int'(box[order[3]]) * q2 + int'(box[order[2]])) * q1 + int'(box[order[1]]);
        n = n * 3 + int'(box[order[0]] >> 1);
      end
      return n;
    endfunction

    static function int site_bank(config_t cfg, coord_t box);
      return site_index(cfg, box) % 8;
    endfunction

    // first of the six rows of the site
    static function int site_row(config_t cfg, coord_t box);
      return 6 * (site_index(cfg, box) / 8);
    endfunction

    // WALK
    static function coord_t output_site(config_t cfg, bit parity, int walk_index);
      int count;
      coord_t site;
      count = 0;
      site = '0;
      for (int t = 0; t < extent(cfg, 3); t++)
        for (int z = 0; z < extent(cfg, 2); z++)
          for (int y = 0; y < extent(cfg, 1); y++)
            for (int x = 0; x < extent(cfg, 0); x++)
              if (((x + y + z + t) % 2) == int'(parity)) begin
                if (count == walk_index) begin
                  site[0] = 4'(x);
                  site[1] = 4'(y);
                  site[2] = 4'(z);
                  site[3] = 4'(t);
                  return site;
                end
                count++;
              end
      return site;
    endfunction

    // box coordinates of the neighbor of a block site in the direction of a code
    static function coord_t neighbor_box(coord_t site, logic [2:0] code);
      coord_t box;
      int mu;
      mu = int'(code[2:1]);
      for (int d = 0; d < 4; d++)
        box[d] = site[d] + 4'd1;
      if (code[0])
        box[mu] = box[mu] - 4'd1;
      else
        box[mu] = box[mu] + 4'd1;
      return box;
    endfunction

    static function logic [1:0] hop_phase(config_t cfg, coord_t site, logic [2:0] code);
      int mu;
      mu = int'(code[2:1]);
      if (!code[0] && int'(site[mu]) == extent(cfg, mu) - 1)
        return cfg.phase[2 * mu];
      if (code[0] && site[mu] == 4'd0)
        return cfg.phase[2 * mu + 1];
      return 2'd0;
    endfunction

    // FIELD TO BANK IMAGES
    // the six rows of a source site, row 2 * color + flavor
    static function void set_site(dsl_block block, config_t cfg, coord_t box, logic [5:0][127:0] rows);
      for (int r = 0; r < 6; r++)
        block.spinor[site_bank(cfg, box)][site_row(cfg, box) + r] = rows[r];
    endfunction

    // the nine elements of U_mu(x) (forward) or U_mu(x - mu) (backward) for the output site of a walk index
    static function void set_link(dsl_block block, int walk_index, int mu, bit backward,
                                  logic [8:0][31:0] elements);
      int first;
      first = 6 * walk_index + (backward ? 3 : 0);
      for (int e = 0; e < 9; e++)
        block.link[mu][first + e / 4][32 * (e % 4) +: 32] = elements[e];
    endfunction

    // BANK USE
    static function bank_count_t site_bank_tiles(config_t cfg, coord_t site);
      bank_count_t count;
      count = '0;
      for (int d = 0; d < 8; d++) begin
        int bank;
        bank = site_bank(cfg, neighbor_box(site, 3'(d)));
        count[bank] = count[bank] + 4'd1;
      end
      return count;
    endfunction

    static function int most_tiles_on_bank(config_t cfg, bit parity);
      int most;
      most = 0;
      for (int s = 0; s < output_sites(cfg); s++) begin
        bank_count_t count;
        count = site_bank_tiles(cfg, output_site(cfg, parity, s));
        for (int b = 0; b < 8; b++)
          if (int'(count[b]) > most)
            most = int'(count[b]);
      end
      return most;
    endfunction

    static function int conflict_sites(config_t cfg, bit parity);
      int sites;
      sites = 0;
      for (int s = 0; s < output_sites(cfg); s++) begin
        bank_count_t count;
        bit shared;
        count = site_bank_tiles(cfg, output_site(cfg, parity, s));
        shared = 1'b0;
        for (int b = 0; b < 8; b++)
          if (count[b] > 4'd1)
            shared = 1'b1;
        sites += int'(shared);
      end
      return sites;
    endfunction

    static function int fewest_banks(config_t cfg, bit parity);
      int fewest;
      fewest = 8;
      for (int s = 0; s < output_sites(cfg); s++) begin
        bank_count_t count;
        int banks;
        count = site_bank_tiles(cfg, output_site(cfg, parity, s));
        banks = 0;
        for (int b = 0; b < 8; b++)
          if (count[b] != 4'd0)
            banks++;
        if (banks < fewest)
          fewest = banks;
      end
      return fewest;
    endfunction

    // highest spinor row read by a run of either parity
    static function int largest_row(config_t cfg);
      int largest;
      largest = 0;
      for (int parity = 0; parity < 2; parity++)
        for (int s = 0; s < output_sites(cfg); s++)
          for (int d = 0; d < 8; d++) begin
            int row;
            row = site_row(cfg, neighbor_box(output_site(cfg, 1'(parity), s), 3'(d))) + 5;
            if (row > largest)
              largest = row;
          end
      return largest;
    endfunction

    // number of pairs of distinct source sites of one parity that share a bank and slot
    static function int mapping_collisions(config_t cfg, bit parity);
      coord_t owner [2048];
      bit taken [2048];
      int collisions;
      collisions = 0;
      for (int k = 0; k < 2048; k++)
        taken[k] = 1'b0;
      for (int s = 0; s < output_sites(cfg); s++)
        for (int d = 0; d < 8; d++) begin
          coord_t box;
          int place;
          box = neighbor_box(output_site(cfg, parity, s), 3'(d));
          place = site_index(cfg, box);
          if (place >= 2048 || (taken[place] && owner[place] != box))
            collisions++;
          else begin
            taken[place] = 1'b1;
            owner[place] = box;
          end
        end
      return collisions;
    endfunction

    // ARITHMETIC
    static function complex_t quarter_turn(complex_t value, int turn);
      complex_t result;
      case (turn & 3)
        0: result = value;
        1: begin
          result.re = -value.im;
          result.im = value.re;
        end
        2: begin
          result.re = -value.re;
          result.im = -value.im;
        end
        default: begin
          result.re = value.im;
          result.im = -value.re;
        end
      endcase
      return result;
    endfunction

    static function complex_t complex_multiply(complex_t left, complex_t right);
      complex_t result;
      result.re = left.re * right.re - left.im * right.im;
      result.im = left.re * right.im + left.im * right.re;
      return result;
    endfunction

    static function complex_t complex_add(complex_t left, complex_t right);
      complex_t result;
      result.re = left.re + right.re;
      result.im = left.im + right.im;
      return result;
    endfunction

    static function logic signed [63:0] round_half_even(logic signed [63:0] value, int bits);
      logic signed [63:0] quotient;
      logic signed [63:0] remainder;
      logic signed [63:0] half;
      if (bits == 0)
        return value;
      quotient = value >>> bits;
      remainder = value - (quotient <<< bits);
      half = 64'sd1 <<< (bits - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
      return quotient;
    endfunction

    static function logic signed [63:0] saturate(logic signed [63:0] value, logic signed [63:0] low,
                                                    logic signed [63:0] high);
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    static function complex_t unpack_complex(logic [31:0] bits);
      complex_t value;
      value.re = 64'(signed'(bits[15:0]));
      value.im = 64'(signed'(bits[31:16]));
      return value;
    endfunction

    // PROJECTION COEFFICIENTS
    // quarter-turn codes for the forward sign, two entries per dimension
    static function int permutation(int mu, int a);
      return (mu < 2) ? 1 - a : a;
    endfunction

    static function int projection_turn(int mu, int a);
      case (mu)
        0: return 1;
        1: return a == 0 ? 0 : 2;
        2: return a == 0 ? 1 : 3;
        default: return 2;
      endcase
    endfunction

    static function int reconstruction_turn(int mu, int b);
      case (mu)
        0: return 3;
        1: return b == 0 ? 2 : 0;
        2: return b == 0 ? 3 : 1;
        default: return 2;
      endcase
    endfunction

    // TILE TERM
    static function site_values_t tile_term(config_t cfg, dsl_block block, bit parity, int walk_index,
                                               logic [2:0] code);
      site_values_t result;
      complex_t psi [2][3][4];
      complex_t half [2][3][2];
      complex_t link_matrix [3][3];
      coord_t site;
      coord_t box;
      int mu;
      bit backward;
      int sign_turn;
      int bank;
      int row;
      int link_row;
      int phase;

      mu = int'(code[2:1]);
      backward = code[0];
      sign_turn = backward ? 2 : 0;
      site = output_site(cfg, parity, walk_index);
      box = neighbor_box(site, code);
      bank = site_bank(cfg, box);
      row = site_row(cfg, box);
      phase = int'(hop_phase(cfg, site, code));

      // neighbor spinor
      for (int c = 0; c < 3; c++)
        for (int f = 0; f < 2; f++)
          for (int s = 0; s < 4; s++)
            psi[f][c][s] = unpack_complex(block.spinor[bank][(row + 2 * c + f) % 256][32 * s +: 32]);

      // link, U(x) forward and U(x - mu) backward
      link_row = 6 * walk_index + (backward ? 3 : 0);
      for (int e = 0; e < 9; e++)
        link_matrix[e / 3][e % 3] = unpack_complex(block.link[mu][(link_row + e / 4) % 256][32 * (e % 4) +: 32]);

      // projection
      for (int f = 0; f < 2; f++)
        for (int c = 0; c < 3; c++)
          for (int a = 0; a < 2; a++)
            half[f][c][a] = complex_add(psi[f][c][a],
                                        quarter_turn(psi[f][c][2 + permutation(mu, a)],
                                                     projection_turn(mu, a) + sign_turn));

      // product, phase, rounding and reconstruction
      for (int f = 0; f < 2; f++)
        for (int c = 0; c < 3; c++) begin
          complex_t rounded [2];
          for (int a = 0; a < 2; a++) begin
            complex_t sum;
            sum = '0;
            for (int k = 0; k < 3; k++) begin
              complex_t matrix;
              if (backward) begin
                matrix.re = link_matrix[k][c].re;
                matrix.im = -link_matrix[k][c].im;
              end else
                matrix = link_matrix[c][k];
              sum = complex_add(sum, complex_multiply(matrix, half[f][k][a]));
            end
            sum = quarter_turn(sum, phase);
            rounded[a].re = saturate(round_half_even(sum.re, 10), -TILE_LIMIT, TILE_LIMIT);
            rounded[a].im = saturate(round_half_even(sum.im, 10), -TILE_LIMIT, TILE_LIMIT);
          end
          for (int s = 0; s < 2; s++)
            result[4 * (2 * c + f) + s] = rounded[s];
          for (int b = 0; b < 2; b++)
            result[4 * (2 * c + f) + 2 + b] = quarter_turn(rounded[permutation(mu, b)],
                                                           reconstruction_turn(mu, b) + sign_turn);
        end
      return result;
    endfunction

    // SUM ACROSS TILES
    static function site_values_t tile_sum(config_t cfg, dsl_block block, bit parity, int walk_index);
      site_values_t total;
      total = '0;
      for (int i = 0; i < 8; i++) begin
        site_values_t term;
        term = tile_term(cfg, block, parity, walk_index, cfg.direction[i]);
        for (int v = 0; v < 24; v++)
          total[v] = complex_add(total[v], term[v]);
      end
      return total;
    endfunction

    // TWIST AND OUTPUT
    // The negated factor is taken in 64 bits, so a = -32768 gives +32768 exactly.
    static function logic [31:0] twist_output(config_t cfg, complex_t value, int flavor, int spin,
                                              selection_t selection = SELECT_TWIST);
      logic signed [63:0] a;
      logic signed [63:0] y_re;
      logic signed [63:0] y_im;
      logic signed [63:0] out_re;
      logic signed [63:0] out_im;
      int sign;
      a = 64'(signed'(cfg.twist));
      if (selection[1])
        a = 64'sd0;
      else if (selection[0])
        a = -a;
      sign = ((spin < 2) ? 1 : -1) * ((flavor == 0) ? 1 : -1);
      y_re = value.re * 32768 + 64'(sign) * a * value.im;
      y_im = value.im * 32768 - 64'(sign) * a * value.re;
      out_re = saturate(round_half_even(y_re, 20 + int'(cfg.shift)), -32768, 32767);
      out_im = saturate(round_half_even(y_im, 20 + int'(cfg.shift)), -32768, 32767);
      return {out_im[15:0], out_re[15:0]};
    endfunction

    // six egress words of one output site
    static function logic [5:0][127:0] site_words(config_t cfg, dsl_block block, bit parity, int walk_index,
                                                  selection_t selection = SELECT_TWIST);
      logic [5:0][127:0] words;
      site_values_t total;
      total = tile_sum(cfg, block, parity, walk_index);
      for (int r = 0; r < 6; r++)
        for (int s = 0; s < 4; s++)
          words[r][32 * s +: 32] = twist_output(cfg, total[4 * r + s], r % 2, s, selection);
      return words;
    endfunction

    // every egress word of a run, in order
    static function void run_words(config_t cfg, dsl_block block, bit parity, ref logic [127:0] words [$],
                                   input selection_t selection = SELECT_TWIST);
      for (int s = 0; s < output_sites(cfg); s++) begin
        logic [5:0][127:0] site;
        site = site_words(cfg, block, parity, s, selection);
        for (int r = 0; r < 6; r++)
          words.push_back(site[r]);
      end
    endfunction

  endclass

  // SITE SCHEDULE
  // Cycle model of the gather and the stall, from the rules of the specification. Edge 0 is the first
  // edge at which the rows of the first site may be granted. A row granted at edge g reaches the ring
  // as two beats captured at g + 3 and g + 4, so it is complete for an enabled edge at g + 6 or later.
  // A request for row r of the next site may be granted from the edge after the tiles read row r of
  // the current site. Link groups are taken as ready in time and the egress FIFO as never short of
  // room, so that a stall of either kind shows as a difference from the ports.
  // The first site starts when site_start is first seen, which the specification leaves to the hub.
  // The model starts it at the first edge that finds its row 0 complete, so its own stalls and the
  // timing of the second site's grants may differ from the design, and a comparison starts at the
  // second site.
  class dsl_schedule;
    int multipliers;
    bit unlimited_banks;           // every bank serves any number of tiles in a cycle
    int bank_of [$];               // 8 entries a site, the bank that each tile reads

    int start_edge [$];            // E0 of each site
    int beat_edge [$];             // the enabled edge at which beat 1 of each site is loaded
    int stalls_of_site [];         // edges held back for a row of each site

    function new(int multipliers_value);
      multipliers = multipliers_value;
      unlimited_banks = 1'b0;
    endfunction

    function void add_site(config_t cfg, bit parity, int walk_index);
      coord_t site;
      site = dsl_model::output_site(cfg, parity, walk_index);
      for (int i = 0; i < 8; i++)
        bank_of.push_back(dsl_model::site_bank(cfg, dsl_model::neighbor_box(site, cfg.direction[i])));
    endfunction

    function void add_run(config_t cfg, bit parity);
      for (int s = 0; s < dsl_model::output_sites(cfg); s++)
        add_site(cfg, parity, s);
    endfunction

    function int sites();
      return bank_of.size() / 8;
    endfunction

    function int period();
      return 36 / multipliers;
    endfunction

    function void run();
      int slot_cycles;
      int row_step;
      int count;
      int grant [];                // edge of the grant of row r of site n to tile i, or -1
      int read_edge [];            // edge at which the tiles read row r of site n, or -1
      int request_site [8];
      int request_row [8];
      int last_grant [8];
      int enabled [$];             // every enabled edge from the first E0 on
      int current;                 // site in its slot, or -1 before the first
      int position;                // index of the next enabled edge within the slot
      int first_enabled [$];       // index into enabled of each site's E0

      slot_cycles = period();
      row_step = 6 / multipliers;
      count = sites();
      grant = new[count * 48];
      read_edge = new[count * 6];
      foreach (grant[k])
        grant[k] = -1;
      foreach (read_edge[k])
        read_edge[k] = -1;
      for (int i = 0; i < 8; i++) begin
        request_site[i] = 0;
        request_row[i] = 0;
        last_grant[i] = -2;
      end
      start_edge.delete();
      beat_edge.delete();
      stalls_of_site = new[count];
      foreach (stalls_of_site[n])
        stalls_of_site[n] = 0;
      current = -1;
      position = slot_cycles;

      for (int t = 0; t < 1000000; t++) begin
        int site;
        int j;
        bit reads;
        bit held;

        // stall decision for edge t, from grants at edges up to t - 6
        if (position == slot_cycles) begin
          site = current + 1;
          j = 0;
        end else begin
          site = current;
          j = position;
        end
        reads = site < count && j % row_step == 0 && j / row_step < 6;
        held = 1'b0;
        if (reads)
          for (int i = 0; i < 8; i++) begin
            int granted;
            granted = grant[(site * 8 + i) * 6 + j / row_step];
            if (granted < 0 || granted + 6 > t)
              held = 1'b1;
          end
        if (held)
          stalls_of_site[site]++;
        else if (site < count || current >= 0) begin
          if (j == 0 && site < count) begin
            current = site;
            position = 0;
            start_edge.push_back(t);
            first_enabled.push_back(enabled.size());
          end
          if (current >= 0) begin
            if (reads)
              read_edge[site * 6 + j / row_step] = t;
            enabled.push_back(t);
            if (position < slot_cycles)
              position++;
          end
        end

        // grants at edge t, each bank to the oldest eligible request whose tile port is free
        for (int b = 0; b < 8; b++) begin
          int winner;
          int winner_age;
          winner = -1;
          winner_age = 0;
          for (int i = 0; i < 8; i++) begin
            int n;
            int r;
            int age;
            n = request_site[i];
            r = request_row[i];
            if (n >= count || bank_of[n * 8 + i] != b || last_grant[i] == t - 1)
              continue;
            if (n == 0)
              age = 0;
            else if (read_edge[(n - 1) * 6 + r] < 0)
              continue;
            else
              age = read_edge[(n - 1) * 6 + r] + 1;
            if (age > t)
              continue;
            if (unlimited_banks) begin
              grant[(n * 8 + i) * 6 + r] = t;
              last_grant[i] = t;
            end else if (winner < 0 || age < winner_age) begin
              winner = i;
              winner_age = age;
            end
          end
          if (winner >= 0) begin
            grant[(request_site[winner] * 8 + winner) * 6 + request_row[winner]] = t;
            last_grant[winner] = t;
          end
        end
        for (int i = 0; i < 8; i++)
          if (last_grant[i] == t) begin
            request_row[i]++;
            if (request_row[i] == 6) begin
              request_row[i] = 0;
              request_site[i]++;
            end
          end

        if (start_edge.size() == count && enabled.size() >= first_enabled[count - 1] + slot_cycles + 2)
          break;
      end

      for (int n = 0; n < count; n++)
        beat_edge.push_back(enabled[first_enabled[n] + slot_cycles + 1]);
    endfunction

    // edges held back from the second site's first read on
    function int steady_stalls();
      int total;
      total = 0;
      for (int n = 1; n < stalls_of_site.size(); n++)
        total += stalls_of_site[n];
      return total;
    endfunction
  endclass

endpackage
