`timescale 1ns/1ps

package llr_tb_pkg;

  // FRAME FORMAT
  localparam int BEAT_BYTES      = 32;
  localparam int MAX_BEATS       = 128;
  localparam int TYPE_DATA       = 1;
  localparam int TYPE_CONTROL    = 2;
  localparam int OP_INIT         = 0;
  localparam int OP_ANSWER       = 1;
  localparam int OP_RUN          = 2;
  localparam int TC_READY_MARGIN = 131;

  // LINK TIMING IN PORT CYCLES
  localparam int ACK_INTERVAL     = 32;
  localparam int REFRESH_INTERVAL = 256;
  localparam int INIT_INTERVAL    = 512;

  // STREAMS
  // Stream 2N carries port N frames from the switch core to the partner,
  // stream 2N+1 carries them from the partner to the switch core.
  localparam int STREAMS = 8;

  typedef struct {
    int      id;
    int      tc;
    int      len;
    int      restarts;   // restarts seen on the port when the frame was sent
    realtime sent_at;
  } frame_desc_t;

  typedef struct {
    int tc;
    int len;
    bit skip_ready;   // start without waiting for tc_ready
  } plan_t;

  typedef struct {
    int kind;
    int match;
    int skip;
    int seq;     // data frames of this sequence number only, or -1
  } fault_t;

  localparam int FAULT_DROP      = 0;
  localparam int FAULT_CORRUPT   = 1;
  localparam int FAULT_DUPLICATE = 2;
  localparam int FAULT_REORDER   = 3;
  localparam int FAULT_TRUNCATE  = 4;
  localparam int FAULT_STRAY     = 5;   // two beats without sop follow the frame

  localparam int MATCH_DATA    = 0;
  localparam int MATCH_CONTROL = 1;
  localparam int MATCH_ANY     = 2;
  localparam int MATCH_NACK    = 3;

  // SWITCH CORE CONTROLS, INDEXED [PORT][FAR]
  bit          core_enable[4][2] = '{default: '{default: 0}};
  int          core_idle_percent[4][2] = '{default: '{default: 0}};
  int          core_gap_percent[4][2] = '{default: '{default: 0}};   // valid low between beats of a frame
  bit          core_early_start[4][2] = '{default: '{default: 0}};
  int          core_rx_low[4][2] = '{default: '{default: 0}};
  int          core_rx_period[4][2] = '{default: '{default: 0}};
  realtime     core_free_delay[4][2] = '{default: '{default: 0}};
  bit          core_free_hold[4][2][8] = '{default: '{default: '{default: 0}}};
  int          core_credit_bound[4][2][8] = '{default: '{default: '{default: 0}}};
  bit          core_fixed_class_enable[4][2] = '{default: '{default: 0}};
  int          core_fixed_class[4][2] = '{default: '{default: 0}};
  int          core_max_len[4][2] = '{default: '{default: 0}};
  bit          core_plan_ignores_ready[4][2] = '{default: '{default: 0}};
  plan_t       core_plan[4][2][$];

  // CHANNEL CONTROLS, INDEXED [PORT][TOWARD_DUT]
  realtime     channel_delay[4][2] = '{default: '{default: 0}};
  bit          channel_hold_control[4][2] = '{default: '{default: 0}};
  int          channel_pause_percent[4] = '{default: 0};   // pcsN_tx_ready low
  int          channel_gap_percent[4] = '{default: 0};     // pcsN_rx_valid low between beats of a frame
  fault_t      channel_faults[4][2][$];

  frame_desc_t sent_q[STREAMS][$];
  int          next_frame_id[STREAMS] = '{default: 0};
  bit [15:0]   traffic_table[$];
  int          port_restarts[4] = '{default: 0};
  int          lost_frames[STREAMS] = '{default: 0};
  int          delivered_frames[STREAMS] = '{default: 0};
  int          err_frames[STREAMS] = '{default: 0};
  int          check_errors = 0;
  bit          pins_valid = 0;                // the design's outputs are judged once its reset has acted
  bit          refresh_watch[4] = '{default: 0};
  bit          replay_watch[4] = '{default: 0};
  bit          partner_link_reset[4] = '{default: 0};
  int          partner_tag_start[4] = '{default: 0};   // restart tag of each partner at power-up
  string       first_failure;
  int          verbose = 0;

  function automatic void fail(string message);
    check_errors++;
    if (check_errors == 1)
      first_failure = message;
    if (check_errors <= 40)
      $display("CHECK FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    if (verbose != 0)
      $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  // CRC-32
  function automatic bit [31:0] crc_table_entry(bit [7:0] index);
    bit [31:0] value;
    value = {24'd0, index};
    for (int k = 0; k < 8; k++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

  bit [31:0] crc_table[256] = '{default: 0};
  bit        crc_table_ready = 0;

  function automatic void crc_init();
    for (int i = 0; i < 256; i++)
      crc_table[i] = crc_table_entry(i[7:0]);
    crc_table_ready = 1;
  endfunction

  // Running register, seeded with all ones and inverted by the caller.
  function automatic bit [31:0] crc_beat(bit [31:0] crc, logic [255:0] beat, int bytes);
    if (!crc_table_ready)
      crc_init();
    for (int i = 0; i < bytes; i++)
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ beat[8*i +: 8]];
    return crc;
  endfunction

  // PAYLOAD
  function automatic bit [7:0] payload_byte(int stream, int id, int index);
    int mixed;
    int spread;
    mixed  = (id * 151 + index * 29 + stream * 71) & 255;
    spread = ((index >> 8) * 13 + (id >> 8)) & 255;
    return 8'(mixed ^ spread);
  endfunction

  function automatic int beats_of(int len);
    return (len + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic logic [255:0] payload_beat(int stream, int id, int len, int beat_index);
    logic [255:0] beat;
    int           index;
    beat = '0;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      index = beat_index * BEAT_BYTES + i;
      if (index < len)
        beat[8*i +: 8] = payload_byte(stream, id, index);
    end
    return beat;
  endfunction

  function automatic logic [63:0] data_header(int tc, int seq);
    logic [63:0] header;
    header        = '0;
    header[3:0]   = 4'(TYPE_DATA);
    header[6:4]   = 3'(tc);
    header[19:8]  = 12'(seq);
    return header;
  endfunction

  typedef logic [255:0] beat_queue_t[$];

  // Places the FCS of a complete frame into its last beats.
  function automatic beat_queue_t with_fcs(beat_queue_t beats, int len);
    bit [31:0] crc;
    int        covered;
    int        position;
    crc     = 32'hFFFFFFFF;
    covered = len - 4;
    for (int k = 0; k < beats.size(); k++) begin
      int bytes;
      bytes = covered - k * BEAT_BYTES;
      if (bytes > BEAT_BYTES)
        bytes = BEAT_BYTES;
      if (bytes > 0)
        crc = crc_beat(crc, beats[k], bytes);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) begin
      position = covered + i;
      beats[position / BEAT_BYTES][8*(position % BEAT_BYTES) +: 8] = crc[8*i +: 8];
    end
    return beats;
  endfunction

  function automatic bit fcs_good(beat_queue_t beats, int len);
    bit [31:0] crc;
    bit [31:0] stored;
    int        covered;
    int        position;
    if (len < 5 || beats.size() != beats_of(len))
      return 0;
    crc     = 32'hFFFFFFFF;
    covered = len - 4;
    for (int k = 0; k < beats.size(); k++) begin
      int bytes;
      bytes = covered - k * BEAT_BYTES;
      if (bytes > BEAT_BYTES)
        bytes = BEAT_BYTES;
      if (bytes > 0)
        crc = crc_beat(crc, beats[k], bytes);
    end
    for (int i = 0; i < 4; i++) begin
      position = covered + i;
      stored[8*i +: 8] = beats[position / BEAT_BYTES][8*(position % BEAT_BYTES) +: 8];
    end
    return stored == ~crc;
  endfunction

  function automatic logic [255:0] control_beat(int op, bit nack, int ack, int nack_seq,
                                                logic [95:0] credit);
    logic [255:0]  beat;
    beat_queue_t   frame;
    beat          = '0;
    beat[3:0]     = 4'(TYPE_CONTROL);
    beat[5:4]     = 2'(op);
    beat[6]       = nack;
    beat[19:8]    = 12'(ack);
    beat[31:20]   = 12'(nack_seq);
    beat[159:64]  = credit;
    frame.push_back(beat);
    frame = with_fcs(frame, BEAT_BYTES);
    return frame[0];
  endfunction

  // CREDITS
  // Outstanding credit is the 12-bit difference read as signed, because the
  // epoch base can leave returned ahead of charged by the beats still held.
  function automatic int credit_outstanding(int charged, int credit, int base);
    int difference;
    difference = (charged - (credit - base)) & 4095;
    return difference >= 2048 ? difference - 4096 : difference;
  endfunction

  function automatic int credit_available(int limit, int charged, int credit, int base);
    return limit - credit_outstanding(charged, credit, base);
  endfunction

  function automatic int seq_distance(int seq, int expected);
    return (seq - expected) & 4095;
  endfunction

  // LINK FRAME
  class link_frame;
    logic [255:0] beat[$];
    int           len;
    int           tc;
    int           seq;
    bit           err;
  endclass

  // Bench outputs change this long after the clock edge, because the design
  // may see its clocks a few deltas late through its clock muxes.
  localparam realtime DRIVE_DELAY = 0.1;

endpackage
