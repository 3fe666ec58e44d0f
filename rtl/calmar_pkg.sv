package calmar_pkg;

  // lane buffers
  parameter int BUFFER_BLOCKS = 20;
  parameter int TX_FIFO_BLOCKS = 8;

  // codeword
  parameter int CODEWORD_BITS = 67;
  parameter logic [1:0] TYPE_DATA = 2'b01;
  parameter logic [1:0] TYPE_CONTROL = 2'b10;

  // control kinds, payload bits 63:60
  parameter logic [3:0] KIND_SYMBOL = 4'h9;
  parameter logic [3:0] KIND_IDLE = 4'h3;
  parameter logic [3:0] KIND_SEED = 4'hA;
  parameter logic [3:0] KIND_STATUS = 4'hC;
  parameter logic [3:0] KIND_SKIP = 4'h6;

  // local codewords requested by tx_sequencer
  parameter logic [1:0] OS_IDLE = 2'd0;
  parameter logic [1:0] OS_SEED = 2'd1;
  parameter logic [1:0] OS_STATUS = 2'd2;
  parameter logic [1:0] OS_SKIP = 2'd3;

  // acknowledgement kinds
  parameter logic [1:0] ACK_NONE = 2'b00;
  parameter logic [1:0] ACK_ACCEPTED = 2'b01;
  parameter logic [1:0] ACK_NOT_ACCEPTED = 2'b10;
  parameter logic [1:0] ACK_LINK_REQUEST = 2'b11;

  // link layer
  parameter int VC_COUNT = 8;
  parameter int ACKID_BITS = 5;
  parameter int MAX_OUTSTANDING = 16;
  parameter int MAX_PACKET_BYTES = 276;
  parameter int BEAT_BITS = 128;
  parameter int BANK_WORDS = 256;
  parameter int RX_VC_BEATS = 128;
  parameter int SPACE_BEATS = 24;

  // scan
  parameter int LANE_CHAINS = 6;
  parameter int TOP_CHAINS = 16;
  parameter int SCAN_CHAINS = 4 * LANE_CHAINS + TOP_CHAINS;

endpackage
