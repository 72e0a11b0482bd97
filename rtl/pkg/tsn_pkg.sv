// Normalizer constants

package tsn_pkg;

  // Descriptor fields, both buses
  localparam int SEQ_LSB   = 0;
  localparam int SEQ_MSB   = 31;
  localparam int LEN_LSB   = 32;
  localparam int LEN_MSB   = 41;
  localparam int SLOT_LSB  = 42;
  localparam int SLOT_MSB  = 51;
  localparam int BANK_LSB  = 50;
  localparam int BANK_MSB  = 51;
  localparam int HOST_LSB  = 52;
  localparam int HOST_MSB  = 63;
  localparam int FLAG_LSB  = 52;

  // Verdict flags, as bit indices from FLAG_LSB
  localparam int FLAG_OPENED      = 0;
  localparam int FLAG_TRIMMED     = 1;
  localparam int FLAG_DUPLICATE   = 2;
  localparam int FLAG_BUFFERED    = 3;
  localparam int FLAG_RELEASE_BUF = 4;
  localparam int FLAG_OVERLAP     = 5;
  localparam int FLAG_MISMATCH    = 6;
  localparam int FLAG_FAVOR_NEW   = 7;
  localparam int FLAG_DROP_RANGES = 8;
  localparam int FLAG_DROP_SPACE  = 9;
  localparam int FLAG_FRAMING     = 10;
  localparam int FLAG_EMPTY       = 11;

  // Kinds of transfer on the bank's input channel
  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_OPEN    = 2'd1;
  localparam logic [1:0] KIND_CLOSE   = 2'd2;
  localparam logic [1:0] KIND_FRAMING = 2'd3;

  // Policy bits of a host
  localparam int POLICY_FAVOR_NEW = 0;
  localparam int POLICY_COMPARE   = 1;

  // Sizes
  localparam int BEAT_BYTES  = 32;
  localparam int BEAT_BITS   = 256;
  localparam int BANKS       = 4;
  localparam int BANK_SLOTS  = 256;
  localparam int BUFFER_BEATS = 256;
  localparam int RANGES      = 4;
  localparam int SWEEP_CYCLES = 256;

  // Register map, word addresses
  localparam logic [11:0] REG_POLICY_BASE  = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h100;
  localparam logic [11:0] REG_CMD_SEQ      = 12'h101;
  localparam logic [11:0] REG_CMD          = 12'h102;
  localparam logic [11:0] REG_SEGMENTS     = 12'h110;
  localparam logic [11:0] REG_FRAMING_ERRS = 12'h111;
  localparam logic [11:0] REG_VERDICTS     = 12'h112;
  localparam logic [11:0] REG_BANK_BASE    = 12'h120;
  localparam logic [11:0] REG_CONTEXT_BASE = 12'h800;

  // Slot command opcodes, bits 17:16 of REG_CMD
  localparam logic [1:0] CMD_OPEN  = 2'd1;
  localparam logic [1:0] CMD_CLOSE = 2'd2;

  // Per-bank counters, index within a bank's block of eight
  localparam int BCNT_VERDICTS     = 0;
  localparam int BCNT_RELEASES     = 1;
  localparam int BCNT_DUPLICATES   = 2;
  localparam int BCNT_BUFFERED     = 3;
  localparam int BCNT_DROP_RANGES  = 4;
  localparam int BCNT_DROP_SPACE   = 5;
  localparam int BCNT_MISMATCHES   = 6;
  localparam int BCNT_OCCUPANCY    = 7;

endpackage
