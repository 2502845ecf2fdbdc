// ====================================================================
// rxw_tb_pkg.sv   Sample sources and arithmetic of the rxw testbench
// ====================================================================

package rxw_tb_pkg;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int FFT_SIZE     = 4096;
  localparam int MAX_NPRB     = 264;
  localparam int MAX_K        = 12 * MAX_NPRB;
  localparam int RECORD_DEPTH = 4;
  localparam int DETECT_WORDS = 66;
  localparam logic [31:0] BLOCK_ID = 32'h5258_5701;
  localparam int REVISION       = 1;
  localparam int METAL_REVISION = 0;

  localparam int FE_RANDOM = 0;
  localparam int FE_CYCLIC = 1;
  localparam int FE_FULL   = 2;
  localparam int FE_SMALL  = 3;

  localparam int FR_RANDOM     = 0;
  localparam int FR_SMALL      = 1;
  localparam int FR_FULL       = 2;
  localparam int FR_INTERFERER = 3;
  localparam int FR_EDGES      = 4;
  localparam int FR_TONE       = 5;
  localparam int FR_HALF       = 6;
  localparam int FR_CORNER     = 7;

  localparam int KIND_PLAIN      = 0;
  localparam int KIND_CONST      = 1;
  localparam int KIND_STATUS     = 2;
  localparam int KIND_UNUSED     = 3;
  localparam int KIND_WRITE_ONLY = 4;
  localparam int KIND_NPRB       = 5;
  localparam int KIND_SLOT_LEN   = 6;
  localparam int KIND_RAMP_CFG   = 7;
  localparam int KIND_WEIGHT     = 8;
  localparam int KIND_DETECT     = 9;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_NPRB      = 12'h004;
  localparam logic [11:0] ADDR_SLOT_LEN  = 12'h005;
  localparam logic [11:0] ADDR_MARGIN    = 12'h006;
  localparam logic [11:0] ADDR_THRESH    = 12'h008;
  localparam logic [11:0] ADDR_RAMP_CFG  = 12'h010;
  localparam logic [11:0] ADDR_RAMP_STAT = 12'h018;
  localparam logic [11:0] ADDR_DROPS     = 12'h020;
  localparam logic [11:0] ADDR_COEF      = 12'h040;
  localparam logic [11:0] ADDR_WEIGHT    = 12'h400;
  localparam logic [11:0] ADDR_WEIGHT2   = 12'h600;
  localparam logic [11:0] ADDR_DETECT    = 12'h800;

  // ------------------------------------------------------------------
  // Ramps and framing
  // ------------------------------------------------------------------

  function automatic int ramp_length(input int ramp);
    case (ramp)
      1:       return 16;
      2:       return 32;
      3:       return 64;
      4:       return 128;
      default: return 0;
    endcase
  endfunction

  function automatic int ramp_base(input int ramp);
    case (ramp)
      2:       return 8;
      3:       return 24;
      4:       return 56;
      default: return 0;
    endcase
  endfunction

  function automatic int prefix_length(input bit long_flag);
    return long_flag ? 544 : 288;
  endfunction

  function automatic int window_start(input bit long_flag);
    return prefix_length(long_flag) - 128;
  endfunction

  function automatic int window_end(input bit long_flag, input int ramp);
    return window_start(long_flag) + FFT_SIZE - 1 + ramp_length(ramp);
  endfunction

  // ------------------------------------------------------------------
  // Sample sources
  // ------------------------------------------------------------------
  // Samples are {q, i} words derived from a key and an index, the same
  // functions as the reference model, so no vectors need to be stored.

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [31:0] symbol_key(input int seed, input int stream, input int serial);
    logic [31:0] product;
    product = serial * 32'h9E3779B9;
    return mix32(mix32(seed ^ (stream << 24)) ^ product);
  endfunction

  function automatic logic [31:0] hash_pair(input logic [31:0] key, input int index);
    return mix32(key ^ mix32(index + 32'h1234567));
  endfunction

  function automatic logic [31:0] full_scale_pair(input logic [31:0] key, input int index);
    logic [31:0] word;
    logic [15:0] part_i, part_q;
    word   = mix32(key ^ mix32(index + 32'h7654321));
    part_i = word[0] ? 16'h7FFF : 16'h8000;
    part_q = word[1] ? 16'h7FFF : 16'h8001;
    return {part_q, part_i};
  endfunction

  function automatic logic [31:0] shift_pair(input logic [31:0] pair, input int amount);
    logic signed [15:0] part_i, part_q;
    part_i = $signed(pair[15:0]) >>> amount;
    part_q = $signed(pair[31:16]) >>> amount;
    return {part_q, part_i};
  endfunction

  function automatic logic [31:0] fe_sample(input int mode, input logic [31:0] key,
                                            input bit long_flag, input int position);
    case (mode)
      FE_CYCLIC: return hash_pair(key, (position + FFT_SIZE - prefix_length(long_flag)) % FFT_SIZE);
      FE_FULL:   return full_scale_pair(key, position);
      FE_SMALL:  return shift_pair(hash_pair(key, position), 4);
      default:   return hash_pair(key, position);
    endcase
  endfunction

  function automatic bit interferer_prb(input int prb);
    return prb % 8 == 3;
  endfunction

  function automatic logic [31:0] fr_sample(input int mode, input logic [31:0] key, input int index);
    case (mode)
      FR_FULL:  return full_scale_pair(key, index);
      FR_SMALL: return shift_pair(hash_pair(key, index), 6);
      FR_INTERFERER:
        if (interferer_prb(index / 12)) return full_scale_pair(key, index);
        else                            return shift_pair(hash_pair(key, index), 6);
      FR_EDGES:
        if (index < 2 || index % 12 >= 10) return full_scale_pair(key, index);
        else                               return shift_pair(hash_pair(key, index), 3);
      FR_HALF:  return shift_pair(hash_pair(key, index), 1);
      FR_CORNER:
        if ((index / 12) % 4 == 1 || index % 12 == 5) return 32'h8000_8000;
        else                                          return shift_pair(hash_pair(key, index), 3);
      FR_TONE:
        return {((index % 4 < 2) ? 16'd12000 : -16'sd12000), ((index % 2 == 1) ? 16'd16000 : -16'sd16000)};
      default:  return hash_pair(key, index);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)  return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] window_part(input int weight, input logic [15:0] current,
                                              input logic [15:0] extension);
    longint c, e, t;
    c = longint'($signed(current));
    e = longint'($signed(extension));
    t = (longint'(weight) * (c - e) + 16384) >>> 15;
    return sat16(e + t);
  endfunction

  function automatic logic [31:0] window_pair(input int weight, input logic [31:0] current,
                                              input logic [31:0] extension);
    return {window_part(weight, current[31:16], extension[31:16]),
            window_part(weight, current[15:0], extension[15:0])};
  endfunction

  // taps and values are packed as five 16-bit fields, index 0 = c[-2] / x[k-2]
  function automatic logic [15:0] comp_part(input logic [79:0] taps, input logic [79:0] values);
    longint total;
    total = 8192;
    for (int t = 0; t < 5; t++)
      total += longint'($signed(taps[16*t +: 16])) * longint'($signed(values[16*t +: 16]));
    return sat16(total >>> 14);
  endfunction

  function automatic longint unsigned power(input logic [31:0] pair);
    longint si, sq;
    si = longint'($signed(pair[15:0]));
    sq = longint'($signed(pair[31:16]));
    return longint'(si * si + sq * sq);
  endfunction

  // decision window of a slot at nprb PRBs
  function automatic int decision_window(input int nprb);
    return 14 * ((nprb + 3) / 4) + 40;
  endfunction

  // After an NPRB fall, a slot that ends inside the window of the
  // stream's last deciding slot may make no decision.
  function automatic bit decision_optional(input longint last_end, input int last_nprb,
                                           input longint slot_end, input int nprb);
    return nprb < last_nprb && slot_end - last_end < decision_window(last_nprb);
  endfunction

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  // The map is decoded once into tables by address. Lookups are then
  // cheap wherever the bench needs them.

  int          map_kind  [4096];
  logic [31:0] map_reset [4096];
  logic [31:0] map_mask  [4096];

  function automatic int decode_kind(input logic [11:0] addr);
    if (addr == ADDR_ID)                                     return KIND_CONST;
    if (addr == ADDR_NPRB)                                   return KIND_NPRB;
    if (addr == ADDR_SLOT_LEN)                               return KIND_SLOT_LEN;
    if (addr == ADDR_MARGIN)                                 return KIND_PLAIN;
    if (addr >= ADDR_THRESH && addr < ADDR_THRESH + 4)       return KIND_PLAIN;
    if (addr >= ADDR_RAMP_CFG && addr < ADDR_RAMP_CFG + 6)   return KIND_RAMP_CFG;
    if (addr >= ADDR_RAMP_STAT && addr < ADDR_RAMP_STAT + 6) return KIND_STATUS;
    if (addr >= ADDR_DROPS && addr < ADDR_DROPS + 2)         return KIND_STATUS;
    if (addr >= ADDR_COEF && addr < ADDR_COEF + 25)          return KIND_PLAIN;
    if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT2)          return KIND_WEIGHT;
    if (addr >= ADDR_WEIGHT2 && addr < 12'h700)              return KIND_WRITE_ONLY;
    if (addr >= ADDR_DETECT)                                 return KIND_DETECT;
    return KIND_UNUSED;
  endfunction

  function automatic logic [31:0] decode_reset(input logic [11:0] addr);
    case (decode_kind(addr))
      KIND_CONST:    return BLOCK_ID;
      KIND_NPRB:     return 264;
      KIND_SLOT_LEN: return 14;
      KIND_PLAIN: begin
        if (addr == ADDR_MARGIN)      return 32'h20;
        if (addr == ADDR_THRESH)      return 4;
        if (addr == ADDR_THRESH + 1)  return 16;
        if (addr == ADDR_THRESH + 2)  return 48;
        if (addr == ADDR_THRESH + 3)  return 96;
        return ((addr - ADDR_COEF) % 5 == 2) ? 32'h4000 : 0;
      end
      default:       return 0;
    endcase
  endfunction

  function automatic logic [31:0] decode_mask(input logic [11:0] addr);
    case (decode_kind(addr))
      KIND_CONST, KIND_WEIGHT, KIND_DETECT: return 32'hFFFF_FFFF;
      KIND_NPRB:     return 32'h1FF;
      KIND_SLOT_LEN: return 32'h3F;
      KIND_RAMP_CFG: return 32'hF;
      KIND_STATUS:   return (addr < ADDR_DROPS) ? 32'h00FF_1FF7 : 32'hFFFF_FFFF;
      KIND_PLAIN: begin
        if (addr == ADDR_MARGIN) return 32'hFF;
        if (addr < ADDR_COEF)    return 32'h1FF;
        return 32'hFFFF;
      end
      default:       return 0;
    endcase
  endfunction

  function automatic void map_init();
    for (int a = 0; a < 4096; a++) begin
      map_kind[a]  = decode_kind(12'(a));
      map_reset[a] = decode_reset(12'(a));
      map_mask[a]  = decode_mask(12'(a));
    end
  endfunction

  function automatic int register_kind(input logic [11:0] addr);
    return map_kind[addr];
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] addr);
    return map_reset[addr];
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] addr);
    return map_mask[addr];
  endfunction

  function automatic logic [31:0] stored_value(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] field;
    field = wdata & map_mask[addr];
    case (map_kind[addr])
      KIND_NPRB:     return (field < 1) ? 1 : (field > 264) ? 264 : field;
      KIND_SLOT_LEN: return (field < 1) ? 1 : (field > 32) ? 32 : field;
      KIND_RAMP_CFG: return {28'd0, field[3], (field[2:0] > 4) ? 3'd4 : field[2:0]};
      default:       return field;
    endcase
  endfunction

endpackage
