// Configuration packet port

module cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  // packets in
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_first,
  input  logic        cfg_in_last,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,

  // responses out
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_first,
  output logic        cfg_out_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // register bus
  output logic        reg_wr_en,
  output logic        reg_rd_en,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  // pilot tables, port 0
  output logic [1:0]  pilot_p0_en,
  output logic        pilot_p0_we,
  output logic [7:0]  pilot_p0_addr,
  output logic [31:0] pilot_p0_wdata,
  input  logic [31:0] pilot_p0_rdata0,
  input  logic [31:0] pilot_p0_rdata1,

  // detector reads, port 1
  input  logic        pilot_rd_en,
  input  logic [7:0]  pilot_rd_addr,

  output logic        cfg_error
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_RESPONSE = 4'd3;

  // pin registers
  logic [31:0] pin_data_q;
  logic        pin_first_q;
  logic        pin_last_q;
  logic        pin_valid_q;
  logic        ready_q;
  logic        ready_last_q;

  // two-entry input buffer, entry 0 the older
  logic [1:0]  skid_valid_q;
  logic [33:0] skid_word_q [2];

  logic        header_q;
  logic        header_write_q;
  logic        header_read_q;
  logic        count_zero_q;
  logic        open_q;
  logic        busy_q;
  logic        data_error_q;
  logic [11:0] addr_q;
  logic [7:0]  left_q;

  // pilot write request and the two write slots
  logic        request_valid_q;
  logic        request_ram_q;
  logic [7:0]  request_addr_q;
  logic [31:0] request_data_q;
  logic [1:0]  slot_valid_q;
  logic        slot_ram_q [2];
  logic [7:0]  slot_addr_q [2];
  logic [31:0] slot_data_q [2];
  logic        slot_in_q;
  logic        slot_out_q;

  logic        read_wait_q;
  logic        read_avail_q;
  logic [1:0]  read_src_q;
  logic        read_last_q;

  logic [31:0] out_data_q;
  logic        out_first_q;
  logic        out_last_q;
  logic        out_valid_q;

  logic        word_valid;
  logic [33:0] pin_word;
  logic        head_valid;
  logic [33:0] head_word;
  logic        head_first;
  logic        head_last;
  logic [31:0] head_data;
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  skid_kept;
  logic [1:0]  skid_valid_next;
  logic        write_ok;
  logic        read_ok;
  logic        write_open;
  logic        read_busy;
  logic        header_due;
  logic        request_hold;
  logic        parser_ready;
  logic        accept;
  logic        header_in;
  logic        data_in;
  logic [3:0]  header_opcode;
  logic [7:0]  header_count;
  logic        left_one;
  logic        addr_pilot0;
  logic        addr_pilot1;
  logic        addr_pilot;
  logic        pilot_in;
  logic        pilot_pending;
  logic        packet_error;
  logic        slot_full;
  logic        slot_push;
  logic        head_slot_valid;
  logic        head_slot_ram;
  logic [7:0]  head_slot_addr;
  logic        read_match;
  logic        write_go;
  logic        read_issue;
  logic        out_free;
  logic        out_load_data;
  logic        response_done;
  logic [31:0] header_word;
  logic [31:0] read_data;

  // Register every input at its pin. A word counts only if cfg_in_ready was
  // high at the edge that took it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data_q <= '0;
      pin_first_q <= 1'b0;
      pin_last_q <= 1'b0;
      pin_valid_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      pin_data_q <= cfg_in_data;
      pin_first_q <= cfg_in_first;
      pin_last_q <= cfg_in_last;
      pin_valid_q <= cfg_in_valid;
      ready_last_q <= ready_q;
    end
  end

  assign word_valid = pin_valid_q & ready_last_q;
  assign pin_word = {pin_first_q, pin_last_q, pin_data_q};

  // The parser takes the oldest buffered word, or the pin word when the
  // buffer is empty.
  assign head_valid = skid_valid_q[0] | word_valid;
  assign head_word = skid_valid_q[0] ? skid_word_q[0] : pin_word;
  assign head_first = head_word[33];
  assign head_last = head_word[32];
  assign head_data = head_word[31:0];

  // update the input buffer
  assign skid_pop = accept & skid_valid_q[0];
  assign skid_push = word_valid & ~(accept & ~skid_valid_q[0]);
  assign skid_kept = skid_pop ? {1'b0, skid_valid_q[1]} : skid_valid_q;
  assign skid_valid_next = {skid_kept[1] | skid_push & skid_kept[0], skid_kept[0] | skid_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 2'b00;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word_q[0] <= '0;
      skid_word_q[1] <= '0;
    end else begin
      if (skid_pop & skid_valid_q[1]) begin
        skid_word_q[0] <= skid_word_q[1];
      end else if (!skid_kept[0]) begin
        skid_word_q[0] <= pin_word;
      end
      if (skid_push & skid_kept[0]) begin
        skid_word_q[1] <= pin_word;
      end
    end
  end

  // Raise cfg_in_ready only when the buffer has room for the word in the pin
  // registers and one more, because a word can arrive at every edge at which
  // cfg_in_ready is high. It stays low during reset and in the first cycle
  // after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next[0] | ~skid_valid_next[1] & ~ready_q;
    end
  end

  // Judge each header in the cycle after the parser takes it, from registered
  // opcode and count flags, so that the compares stay off the path from the
  // input buffer. The packet state rebuilt here equals in every cycle the
  // state that would have been registered at the header.
  assign write_ok = header_write_q & ~count_zero_q;
  assign read_ok = header_read_q & ~count_zero_q;
  assign header_due = header_q & read_ok;
  assign write_open = header_q ? write_ok : open_q;
  assign read_busy = header_due | busy_q;
  assign request_hold = request_valid_q & slot_full;
  assign parser_ready = ~(read_busy | request_hold);

  // take a word
  assign accept = head_valid & parser_ready;
  assign header_in = accept & head_first;
  assign data_in = accept & ~head_first & write_open;

  // split the header
  assign header_opcode = head_data[31:28];
  assign header_count = head_data[23:16];

  // decode the current word address
  assign left_one = (left_q == 8'd1);
  assign addr_pilot0 = (addr_q[11:8] == 4'h1);
  assign addr_pilot1 = (addr_q[11:8] == 4'h2);
  assign addr_pilot = addr_pilot0 | addr_pilot1;

  // A header ends an open write packet as malformed, and open_q still holds
  // that packet's state in the cycle after the header. A data word is
  // malformed when its last flag disagrees with the count.
  assign packet_error = header_q & (open_q | ~(write_ok | read_ok)) | data_error_q;

  // register writes, decoded in the register file
  assign reg_wr_en = data_in & ~addr_pilot;
  assign reg_addr = addr_q;
  assign reg_wdata = head_data;
  assign pilot_in = data_in & addr_pilot;

  // A pilot word goes to the request register first, so that the parser's
  // decisions reach one flop and not the whole slot array. The request moves
  // to a free write slot at the next edge, or waits while both slots are full.
  assign slot_full = &slot_valid_q;
  assign slot_push = request_valid_q & ~slot_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (!request_hold) begin
      request_valid_q <= pilot_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ram_q <= 1'b0;
      request_addr_q <= '0;
      request_data_q <= '0;
    end else if (!request_hold) begin
      request_ram_q <= addr_pilot1;
      request_addr_q <= addr_q[7:0];
      request_data_q <= head_data;
    end
  end

  // Hold the write in the output slot for every cycle in which port 1 reads
  // the same word, because the macro gives undefined read data for that pair.
  assign head_slot_valid = slot_valid_q[slot_out_q];
  assign head_slot_ram = slot_ram_q[slot_out_q];
  assign head_slot_addr = slot_addr_q[slot_out_q];
  assign read_match = pilot_rd_en & (pilot_rd_addr == head_slot_addr);
  assign write_go = head_slot_valid & ~read_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      slot_in_q <= 1'b0;
      slot_out_q <= 1'b0;
    end else begin
      slot_valid_q[0] <= slot_push & ~slot_in_q | slot_valid_q[0] & ~(write_go & ~slot_out_q);
      slot_valid_q[1] <= slot_push & slot_in_q | slot_valid_q[1] & ~(write_go & slot_out_q);
      slot_in_q <= slot_in_q ^ slot_push;
      slot_out_q <= slot_out_q ^ write_go;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_ram_q[slot] <= 1'b0;
        slot_addr_q[slot] <= '0;
        slot_data_q[slot] <= '0;
      end else if (slot_push && slot_in_q == 1'(slot)) begin
        slot_ram_q[slot] <= request_ram_q;
        slot_addr_q[slot] <= request_addr_q;
        slot_data_q[slot] <= request_data_q;
      end
    end
  end

  // issue one read at a time, pilot reads after the last pilot write
  assign pilot_pending = request_valid_q | (|slot_valid_q);
  assign read_issue = read_busy & (left_q != 8'd0) & ~read_wait_q & ~read_avail_q & ~(addr_pilot & pilot_pending);
  assign reg_rd_en = read_issue & ~addr_pilot;

  // drive port 0
  assign pilot_p0_en[0] = write_go & ~head_slot_ram | read_issue & addr_pilot0;
  assign pilot_p0_en[1] = write_go & head_slot_ram | read_issue & addr_pilot1;
  assign pilot_p0_we = head_slot_valid;
  assign pilot_p0_addr = head_slot_valid ? head_slot_addr : addr_q[7:0];
  assign pilot_p0_wdata = slot_data_q[slot_out_q];

  // move read data to the response register
  assign out_free = ~out_valid_q;
  assign out_load_data = read_avail_q & ~header_due & out_free;
  assign response_done = busy_q & out_last_q & ~out_valid_q;
  assign header_word = {OP_RESPONSE, 4'd0, left_q, 4'd0, addr_q};

  always_comb begin
    case (read_src_q)
      2'd1: read_data = pilot_p0_rdata0;
      2'd2: read_data = pilot_p0_rdata1;
      default: read_data = reg_rdata;
    endcase
  end

  // register the header tests of every word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= 1'b0;
      header_write_q <= 1'b0;
      header_read_q <= 1'b0;
      count_zero_q <= 1'b0;
    end else begin
      header_q <= header_in;
      header_write_q <= (header_opcode == OP_WRITE) & ~head_last;
      header_read_q <= (header_opcode == OP_READ) & head_last;
      count_zero_q <= (header_count == 8'd0);
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      busy_q <= 1'b0;
      data_error_q <= 1'b0;
    end else begin
      open_q <= data_in ? ~(head_last | left_one) : write_open;
      busy_q <= read_busy & ~response_done;
      data_error_q <= data_in & (head_last ^ left_one);
    end
  end

  // step the word address for writes and reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      left_q <= '0;
    end else if (header_in) begin
      addr_q <= head_data[11:0];
      left_q <= header_count;
    end else if (data_in | read_issue) begin
      addr_q <= addr_q + 12'd1;
      left_q <= left_q - 8'd1;
    end
  end

  // Track the read in flight. Register data is there one cycle after the
  // issue, pilot data two cycles after, and both stay until the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q <= 1'b0;
      read_avail_q <= 1'b0;
    end else begin
      read_wait_q <= read_issue & addr_pilot;
      read_avail_q <= read_issue & ~addr_pilot | read_wait_q | read_avail_q & ~out_load_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_src_q <= 2'd0;
      read_last_q <= 1'b0;
    end else if (read_issue) begin
      read_src_q <= {addr_pilot1, addr_pilot0};
      read_last_q <= left_one;
    end
  end

  // The response register is always empty when a header is due, because a
  // read header is accepted only after the previous response has left.
  // cfg_out_ready drives the valid flop through one gate and nothing else: a
  // word taken at an edge must not stay valid after it, and no registered copy
  // of ready can tell that in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (header_due) begin
      out_data_q <= header_word;
      out_first_q <= 1'b1;
      out_last_q <= 1'b0;
    end else if (out_load_data) begin
      out_data_q <= read_data;
      out_first_q <= 1'b0;
      out_last_q <= read_last_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= header_due | out_load_data | out_valid_q & ~cfg_out_ready;
    end
  end

  assign cfg_in_ready = ready_q;
  assign cfg_out_data = out_data_q;
  assign cfg_out_first = out_first_q;
  assign cfg_out_last = out_last_q;
  assign cfg_out_valid = out_valid_q;
  assign cfg_error = packet_error;

endmodule
