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

  logic        header_q;
  logic        header_write_q;
  logic        header_read_q;
  logic        count_zero_q;
  logic        open_q;
  logic        busy_q;
  logic        ready_held_q;
  logic        data_error_q;
  logic [11:0] addr_q;
  logic [7:0]  left_q;

  logic        slot_a_valid_q;
  logic        slot_a_ram_q;
  logic [7:0]  slot_a_addr_q;
  logic [31:0] slot_a_data_q;
  logic        slot_b_valid_q;
  logic        slot_b_ram_q;
  logic [7:0]  slot_b_addr_q;
  logic [31:0] slot_b_data_q;

  logic        read_wait_q;
  logic        read_avail_q;
  logic [1:0]  read_src_q;
  logic        read_last_q;

  logic [31:0] out_data_q;
  logic        out_first_q;
  logic        out_last_q;
  logic        out_valid_q;

  logic        write_ok;
  logic        read_ok;
  logic        write_open;
  logic        read_busy;
  logic        header_due;
  logic        in_ready;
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
  logic        packet_error;
  logic        read_match;
  logic        write_held;
  logic        write_go;
  logic        slot_a_load;
  logic        slot_b_load;
  logic        read_issue;
  logic        out_free;
  logic        out_load_data;
  logic        response_done;
  logic [31:0] header_word;
  logic [31:0] read_data;

  // Judge each header in the cycle after it is taken, from registered opcode
  // and count flags, so that only those compares follow the late configuration
  // inputs. The packet state rebuilt here equals in every cycle the state that
  // would have been registered at the header.
  assign write_ok = header_write_q & ~count_zero_q;
  assign read_ok = header_read_q & ~count_zero_q;
  assign header_due = header_q & read_ok;
  assign write_open = header_q ? write_ok : open_q;
  assign read_busy = header_due | busy_q;
  assign in_ready = ~(read_busy | ready_held_q);

  // take a word
  assign accept = cfg_in_valid & in_ready;
  assign header_in = accept & cfg_in_first;
  assign data_in = accept & ~cfg_in_first & write_open;

  // split the header
  assign header_opcode = cfg_in_data[31:28];
  assign header_count = cfg_in_data[23:16];

  // decode the current word address
  assign left_one = (left_q == 8'd1);
  assign addr_pilot0 = (addr_q[11:8] == 4'h1);
  assign addr_pilot1 = (addr_q[11:8] == 4'h2);
  assign addr_pilot = addr_pilot0 | addr_pilot1;

  // A header ends an open write packet as malformed, and open_q still holds
  // that packet's state in the cycle after the header. A data word is
  // malformed when its last flag disagrees with the count.
  assign packet_error = header_q & (open_q | ~(write_ok | read_ok)) | data_error_q;

  // write registers at the end of the accepting cycle
  assign reg_wr_en = data_in & ~addr_pilot;
  assign reg_addr = addr_q;
  assign reg_wdata = cfg_in_data;
  assign pilot_in = data_in & addr_pilot;

  // Hold a pilot write for every cycle in which port 1 reads the same word,
  // because the macro gives undefined read data for that pair. A word
  // accepted meanwhile waits in slot B.
  assign read_match = pilot_rd_en & (pilot_rd_addr == slot_a_addr_q);
  assign write_held = slot_a_valid_q & read_match;
  assign write_go = slot_a_valid_q & ~read_match;
  assign slot_a_load = ~write_held & (slot_b_valid_q | pilot_in);
  assign slot_b_load = ~slot_b_valid_q & write_held & pilot_in;

  // issue one read at a time, pilot reads after the last pilot write
  assign read_issue = read_busy & (left_q != 8'd0) & ~read_wait_q & ~read_avail_q & ~(addr_pilot & slot_a_valid_q);
  assign reg_rd_en = read_issue & ~addr_pilot;

  // drive port 0
  assign pilot_p0_en[0] = write_go & ~slot_a_ram_q | read_issue & addr_pilot0;
  assign pilot_p0_en[1] = write_go & slot_a_ram_q | read_issue & addr_pilot1;
  assign pilot_p0_we = slot_a_valid_q;
  assign pilot_p0_addr = slot_a_valid_q ? slot_a_addr_q : addr_q[7:0];
  assign pilot_p0_wdata = slot_a_data_q;

  // move read data to the response register
  assign out_free = ~out_valid_q | cfg_out_ready;
  assign out_load_data = read_avail_q & ~header_due & out_free;
  assign response_done = out_valid_q & out_last_q & cfg_out_ready;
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
      header_write_q <= (header_opcode == OP_WRITE) & ~cfg_in_last;
      header_read_q <= (header_opcode == OP_READ) & cfg_in_last;
      count_zero_q <= (header_count == 8'd0);
    end
  end

  // Packet state. The ready hold is set during reset, so that cfg_in_ready
  // stays low in the first cycle after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      busy_q <= 1'b0;
      ready_held_q <= 1'b1;
      data_error_q <= 1'b0;
    end else begin
      open_q <= data_in ? ~(cfg_in_last | left_one) : write_open;
      busy_q <= read_busy & ~response_done;
      ready_held_q <= write_held;
      data_error_q <= data_in & (cfg_in_last ^ left_one);
    end
  end

  // step the word address for writes and reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      left_q <= '0;
    end else if (header_in) begin
      addr_q <= cfg_in_data[11:0];
      left_q <= header_count;
    end else if (data_in | read_issue) begin
      addr_q <= addr_q + 12'd1;
      left_q <= left_q - 8'd1;
    end
  end

  // pilot write slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_a_valid_q <= 1'b0;
      slot_b_valid_q <= 1'b0;
    end else begin
      slot_a_valid_q <= slot_b_valid_q | write_held | pilot_in;
      slot_b_valid_q <= write_held & (slot_b_valid_q | pilot_in);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_a_ram_q <= 1'b0;
      slot_a_addr_q <= '0;
      slot_a_data_q <= '0;
    end else if (slot_a_load) begin
      slot_a_ram_q <= slot_b_valid_q ? slot_b_ram_q : addr_pilot1;
      slot_a_addr_q <= slot_b_valid_q ? slot_b_addr_q : addr_q[7:0];
      slot_a_data_q <= slot_b_valid_q ? slot_b_data_q : cfg_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_b_ram_q <= 1'b0;
      slot_b_addr_q <= '0;
      slot_b_data_q <= '0;
    end else if (slot_b_load) begin
      slot_b_ram_q <= addr_pilot1;
      slot_b_addr_q <= addr_q[7:0];
      slot_b_data_q <= cfg_in_data;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else if (header_due) begin
      out_data_q <= header_word;
      out_first_q <= 1'b1;
      out_last_q <= 1'b0;
      out_valid_q <= 1'b1;
    end else if (out_load_data) begin
      out_data_q <= read_data;
      out_first_q <= 1'b0;
      out_last_q <= read_last_q;
      out_valid_q <= 1'b1;
    end else if (cfg_out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign cfg_in_ready = in_ready;
  assign cfg_out_data = out_data_q;
  assign cfg_out_first = out_first_q;
  assign cfg_out_last = out_last_q;
  assign cfg_out_valid = out_valid_q;
  assign cfg_error = packet_error;

endmodule
