// Bit-exact reference model of the engine, from the specification.
package dsl_model_pkg;

  // TYPES
  typedef struct packed {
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

  function automatic logic [255:0] run_header(bit parity);
    logic [255:0] header;
    header = '0;
    header[3:0] = 4'd4;
    header[4] = parity;
    return header;
  endfunction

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
    static function logic [31:0] twist_output(config_t cfg, complex_t value, int flavor, int spin);
      logic signed [63:0] a;
      logic signed [63:0] y_re;
      logic signed [63:0] y_im;
      logic signed [63:0] out_re;
      logic signed [63:0] out_im;
      int sign;
      a = 64'(signed'(cfg.twist));
      sign = ((spin < 2) ? 1 : -1) * ((flavor == 0) ? 1 : -1);
      y_re = value.re * 32768 + 64'(sign) * a * value.im;
      y_im = value.im * 32768 - 64'(sign) * a * value.re;
      out_re = saturate(round_half_even(y_re, 20 + int'(cfg.shift)), -32768, 32767);
      out_im = saturate(round_half_even(y_im, 20 + int'(cfg.shift)), -32768, 32767);
      return {out_im[15:0], out_re[15:0]};
    endfunction

    // six egress words of one output site
    static function logic [5:0][127:0] site_words(config_t cfg, dsl_block block, bit parity, int walk_index);
      logic [5:0][127:0] words;
      site_values_t total;
      total = tile_sum(cfg, block, parity, walk_index);
      for (int r = 0; r < 6; r++)
        for (int s = 0; s < 4; s++)
          words[r][32 * s +: 32] = twist_output(cfg, total[4 * r + s], r % 2, s);
      return words;
    endfunction

    // every egress word of a run, in order
    static function void run_words(config_t cfg, dsl_block block, bit parity, ref logic [127:0] words [$]);
      for (int s = 0; s < output_sites(cfg); s++) begin
        logic [5:0][127:0] site;
        site = site_words(cfg, block, parity, s);
        for (int r = 0; r < 6; r++)
          words.push_back(site[r]);
      end
    endfunction

  endclass

endpackage
