`timescale 1ns/1ps

package calmar_model;

  localparam int MAX_BYTES = 276;
  localparam int MAX_CODEWORDS = 35;
  localparam int VC_COUNT = 8;
  localparam int BEAT_BYTES = 16;
  localparam int RX_VC_BEATS = 128;

  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam logic [1:0] TYPE_CONTROL = 2'b10;

  localparam logic [3:0] KIND_SYMBOL = 4'h9;
  localparam logic [3:0] KIND_IDLE = 4'h3;
  localparam logic [3:0] KIND_SEED = 4'hA;
  localparam logic [3:0] KIND_STATUS = 4'hC;
  localparam logic [3:0] KIND_SKIP = 4'h6;

  localparam logic [1:0] ACK_NONE = 2'b00;
  localparam logic [1:0] ACK_ACCEPTED = 2'b01;
  localparam logic [1:0] ACK_NOT_ACCEPTED = 2'b10;
  localparam logic [1:0] ACK_LINK_REQUEST = 2'b11;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_OS_INTERVAL = 12'h008;
  localparam logic [11:0] REG_VC_WEIGHT = 12'h00C;
  localparam logic [11:0] REG_ACK_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_LINK_STATUS = 12'h014;
  localparam logic [11:0] REG_ERROR_FLAGS = 12'h018;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] REG_TX_VC_STATUS = 12'h020;
  localparam logic [11:0] REG_RX_VC_STATUS = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h43414C4C;

  // error flags
  localparam int FLAG_CRC24 = 0;
  localparam int FLAG_CRC32 = 1;
  localparam int FLAG_REALIGN = 2;
  localparam int FLAG_BAD_CODEWORD = 3;
  localparam int FLAG_TX_UNDERFLOW = 4;
  localparam int FLAG_RX_OVERFLOW = 8;
  localparam int FLAG_FAB_IN = 12;
  localparam int FLAG_REWIND = 13;
  localparam int FLAG_REFUSAL_SENT = 14;

  typedef logic [MAX_BYTES*8-1:0] packet_bytes_t;
  typedef logic [MAX_CODEWORDS*64-1:0] packet_words_t;

  // byte 0 of a packet is the top byte of bytes
  typedef struct packed {
    logic [31:0] serial;
    logic [2:0] vc;
    logic [8:0] length;
    packet_bytes_t bytes;
  } packet_t;

  // control symbol fields, payload bits 59:24
  typedef struct packed {
    logic sop;
    logic eop;
    logic [2:0] pad;
    logic [2:0] sop_vc;
    logic [4:0] sop_ackid;
    logic sop_tag;
    logic [1:0] ack_kind;
    logic [2:0] ack_vc;
    logic [4:0] ack_ackid;
    logic ack_tag;
    logic [2:0] credit_vc;
    logic [7:0] credit_count;
  } symbol_t;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0] vc;
    logic sop;
    logic eop;
    logic [3:0] empty;
  } beat_t;

  // sizes
  function automatic int data_codewords(int length);
    return (length + 4 + 7) / 8;
  endfunction

  function automatic int pad_bytes(int length);
    return 8 * data_codewords(length) - 4 - length;
  endfunction

  function automatic int fabric_beats(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic int bank_beats(int length);
    return fabric_beats(length) + 1;
  endfunction

  // packet bytes
  function automatic logic [7:0] packet_byte(packet_t packet, int index);
    if (index < 0 || index >= int'(packet.length)) begin
      return 8'h00;
    end
    return packet.bytes[MAX_BYTES*8-1-8*index -: 8];
  endfunction

  function automatic packet_t make_packet(int unsigned serial, int vc, int length);
    packet_t packet;
    int unsigned state;

    state = serial * 32'h9E3779B9 + 32'h7F4A7C15;
    packet.serial = serial;
    packet.vc = vc[2:0];
    packet.length = length[8:0];
    packet.bytes = '0;
    for (int i = 0; i < length; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      packet.bytes[MAX_BYTES*8-1-8*i -: 8] = state[7:0];
    end
    return packet;
  endfunction

  function automatic bit same_packet(packet_t left, packet_t right);
    return left.vc == right.vc && left.length == right.length && left.bytes == right.bytes;
  endfunction

  // crc-32 over whole beats, unused bytes of the last beat as zero
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic feedback;

    for (int i = 7; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc ^= 32'h04C11DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] packet_crc32(packet_t packet);
    logic [31:0] crc;

    crc = '1;
    for (int i = 0; i < BEAT_BYTES * fabric_beats(packet.length); i++) begin
      crc = crc32_byte(crc, packet_byte(packet, i));
    end
    return ~crc;
  endfunction

  // crc-24 over payload bits 63:24
  function automatic logic [23:0] symbol_crc24(logic [39:0] covered);
    logic [23:0] crc;
    logic feedback;

    crc = 24'hB704CE;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[23] ^ covered[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc ^= 24'h864CFB;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] symbol_payload(symbol_t symbol);
    logic [39:0] covered;

    covered = {KIND_SYMBOL, symbol};
    return {covered, symbol_crc24(covered)};
  endfunction

  function automatic bit symbol_crc_good(logic [63:0] payload);
    return payload[23:0] == symbol_crc24(payload[63:24]);
  endfunction

  function automatic symbol_t symbol_fields(logic [63:0] payload);
    return payload[59:24];
  endfunction

  // empty when every field that the flags do not enable is zero
  function automatic string symbol_fault(symbol_t symbol);
    if (!symbol.sop && (symbol.sop_vc != 0 || symbol.sop_ackid != 0 || symbol.sop_tag != 0)) begin
      return "start fields set without sop";
    end
    if (!symbol.eop && symbol.pad != 0) begin
      return "pad set without eop";
    end
    if (symbol.ack_kind == ACK_NONE && (symbol.ack_vc != 0 || symbol.ack_ackid != 0 || symbol.ack_tag != 0)) begin
      return "acknowledgement fields set without a kind";
    end
    if (symbol.ack_kind == ACK_LINK_REQUEST && symbol.ack_ackid != 0) begin
      return "ackID set in a link-request";
    end
    return "";
  endfunction

  // scrambler, x^58 + x^39 + 1; returns {state after 64 steps, keystream with bit i at 63 - i}
  function automatic logic [121:0] scrambler_run(logic [57:0] state);
    logic [63:0] stream;
    logic key;

    for (int i = 0; i < 64; i++) begin
      key = state[57] ^ state[38];
      stream[63-i] = key;
      state = {state[56:0], key};
    end
    return {state, stream};
  endfunction

  function automatic bit kind_scrambled(logic [3:0] kind);
    return kind == KIND_SYMBOL || kind == KIND_IDLE;
  endfunction

  function automatic bit kind_legal(logic [3:0] kind);
    return kind == KIND_SYMBOL || kind == KIND_IDLE || kind == KIND_SEED || kind == KIND_STATUS || kind == KIND_SKIP;
  endfunction

  function automatic bit kind_ordered(logic [3:0] kind);
    return kind == KIND_SEED || kind == KIND_STATUS || kind == KIND_SKIP;
  endfunction

  // keystream masked for the codeword: all 64 bits of data, bits 59:0 of a control codeword
  function automatic logic [63:0] keystream_mask(logic [1:0] type_bits, logic [63:0] stream);
    if (type_bits == TYPE_DATA) begin
      return stream;
    end
    return {4'h0, stream[59:0]};
  endfunction

  function automatic logic [66:0] line_codeword(logic invert, logic [1:0] type_bits, logic [63:0] payload);
    return {invert, type_bits, invert ? ~payload : payload};
  endfunction

  function automatic logic [63:0] ordered_payload(logic [3:0] kind, int lane, logic [57:0] seed);
    case (kind)
      KIND_SEED: return {KIND_SEED, 2'b00, seed};
      KIND_STATUS: return {KIND_STATUS, 2'b00, 2'(lane), 56'h0};
      default: return {kind, 60'h0};
    endcase
  endfunction

  function automatic logic [63:0] idle_payload();
    return {KIND_IDLE, 60'h0};
  endfunction

  // data codewords of a packet: bytes, zero pad, crc-32 in bits 31:0 of the last
  function automatic logic [63:0] packet_word(packet_words_t words, int index);
    return words[MAX_CODEWORDS*64-1-64*index -: 64];
  endfunction

  function automatic packet_words_t packet_codewords(packet_t packet);
    packet_words_t words;
    int count;

    count = data_codewords(packet.length);
    words = '0;
    for (int i = 0; i < int'(packet.length); i++) begin
      words[MAX_CODEWORDS*64-1-8*i -: 8] = packet_byte(packet, i);
    end
    words[64*(MAX_CODEWORDS-count) +: 32] = packet_crc32(packet);
    return words;
  endfunction

  // receive side: returns an empty string for a legal packet with a good crc-32
  function automatic string decode_packet(input packet_words_t words, input int count, input int pad,
                                          input int vc, output packet_t packet);
    int length;
    logic [31:0] received_crc;

    packet = '0;
    length = 8 * count - 4 - pad;
    if (count < 1 || count > MAX_CODEWORDS) begin
      return $sformatf("illegal length of %0d data codewords", count);
    end
    if (length < 1 || length > MAX_BYTES) begin
      return $sformatf("illegal length of %0d bytes", length);
    end
    packet.vc = vc[2:0];
    packet.length = length[8:0];
    for (int i = 0; i < length; i++) begin
      packet.bytes[MAX_BYTES*8-1-8*i -: 8] = words[MAX_CODEWORDS*64-1-8*i -: 8];
    end
    received_crc = words[64*(MAX_CODEWORDS-count) +: 32];
    if (received_crc != packet_crc32(packet)) begin
      return "crc-32 mismatch";
    end
    for (int i = length; i < 8 * count - 4; i++) begin
      if (words[MAX_CODEWORDS*64-1-8*i -: 8] != 8'h00) begin
        return "pad byte not zero";
      end
    end
    return "";
  endfunction

  // fabric beats of a packet, unused bytes zero
  function automatic beat_t fabric_beat(packet_t packet, int index);
    beat_t beat;
    int count;

    count = fabric_beats(packet.length);
    beat.vc = packet.vc;
    beat.sop = index == 0;
    beat.eop = index == count - 1;
    beat.empty = beat.eop ? 4'(BEAT_BYTES * count - int'(packet.length)) : 4'h0;
    for (int b = 0; b < BEAT_BYTES; b++) begin
      beat.data[127-8*b -: 8] = packet_byte(packet, BEAT_BYTES * index + b);
    end
    return beat;
  endfunction

endpackage
