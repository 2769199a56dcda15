// AXI4 memory slave
`timescale 1ns/1ps

module tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import tb_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int WRITE_BUFFER = 16;

  typedef struct {
    logic [39:0] address;
    int beats;
    logic [1:0] response;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
    logic last;
  } beat_t;

  typedef struct {
    longint due;
    logic [1:0] response;
  } reply_t;

  typedef struct {
    logic [39:0] address;
    int beats;
    longint due;
    logic [1:0] response;
  } read_t;

  // channels 0 AW, 1 W, 2 B, 3 AR, 4 R
  int ready_percent;
  int burst_permille;
  int burst_length;
  int stall_left [0:4];
  int latency_min;
  int latency_max;
  bit aw_first;
  bit w_first;

  int write_error_at;
  int read_error_at;
  logic [39:0] read_error_address;
  bit read_error_armed;
  int write_bursts;
  int read_bursts;
  int write_errors;
  int read_errors;
  longint last_response_cycle;
  longint first_request_cycle;

  burst_t write_addresses [$];
  beat_t write_beats [$];
  reply_t replies [$];
  read_t reads [$];
  int read_beat;

  // Checks are off while the bench drives random traffic into a design that has not been reset.
  bit strict;
  bit trace;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = OKAY;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
    foreach (stall_left[c]) stall_left[c] = 0;
    write_error_at = -1;
    read_error_at = -1;
    read_error_armed = 1'b0;
    write_bursts = 0;
    read_bursts = 0;
    write_errors = 0;
    read_errors = 0;
    last_response_cycle = 0;
    first_request_cycle = 0;
    read_beat = 0;
    strict = 1'b1;
    trace = $test$plusargs("trace_axi");
    configure(PROFILE_FAST);
  end

  task automatic configure(profile_t profile);
    ready_percent = 100;
    burst_permille = 0;
    burst_length = 0;
    latency_min = 2;
    latency_max = 2;
    aw_first = 1'b0;
    w_first = 1'b0;
    case (profile)
      PROFILE_RANDOM: begin
        ready_percent = 60;
        latency_min = 1;
        latency_max = 24;
      end
      PROFILE_BURSTY: begin
        ready_percent = 90;
        burst_permille = 10;
        burst_length = 150;
        latency_min = 1;
        latency_max = 8;
      end
      PROFILE_AW_FIRST: begin
        ready_percent = 70;
        aw_first = 1'b1;
        latency_min = 1;
        latency_max = 12;
      end
      PROFILE_W_FIRST: begin
        ready_percent = 70;
        w_first = 1'b1;
        latency_min = 1;
        latency_max = 12;
      end
      PROFILE_SLOW: begin
        ready_percent = 25;
        latency_min = 10;
        latency_max = 60;
      end
      default: ;
    endcase
  endtask

  // Answer the write burst or read burst with this number (counted from 0) with SLVERR.
  task automatic inject_errors(int write_burst, int read_burst);
    write_error_at = write_burst;
    read_error_at = read_burst;
  endtask

  // Answer the next read burst at this address with SLVERR.
  task automatic inject_read_error(logic [39:0] address);
    read_error_address = address;
    read_error_armed = 1'b1;
  endtask


  function automatic void complain(string reason);
    if (strict)
      fail(reason);
  endfunction

  function automatic bit grant(int channel);
    if (stall_left[channel] > 0) begin
      stall_left[channel]--;
      return 1'b0;
    end
    if (burst_permille > 0 && $urandom_range(999, 0) < burst_permille) begin
      stall_left[channel] = $urandom_range(burst_length, 1);
      return 1'b0;
    end
    return ready_percent >= 100 || $urandom_range(99, 0) < ready_percent;
  endfunction

  function automatic longint due_cycle();
    return core_cycle + longint'($urandom_range(latency_max, latency_min));
  endfunction

  function automatic logic [1:0] check_burst(string channel, logic [39:0] address, logic [7:0] length,
                                             logic [2:0] size, logic [1:0] burst);
    logic [40:0] stop;
    if (size != 3'b100 || burst != 2'b01)
      complain($sformatf("%s burst at %h has size %b and type %b", channel, address, size, burst));
    stop = {1'b0, address[39:4], 4'b0} + 41'(length + 1) * 16;
    if ((address[11:0] + 13'(length + 1) * 16 - address[3:0]) > 13'h1000)
      complain($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", channel, address,
                     length + 1));
    if (address < memory_base || stop > {1'b0, memory_base} + 41'h10_0000) begin
      complain($sformatf("%s burst at %h of %0d beats is outside the memory", channel, address,
                         length + 1));
      return DECERR;
    end
    return OKAY;
  endfunction

  // Write a whole burst into the memory image.
  function automatic logic [1:0] write_burst(burst_t burst);
    logic [1:0] response;
    response = burst.response;
    if (write_bursts == write_error_at) begin
      response = SLVERR;
      write_errors++;
    end
    for (int k = 0; k < burst.beats; k++) begin
      beat_t beat;
      logic [39:0] address;
      int index;
      beat = write_beats.pop_front();
      if (beat.last != (k == burst.beats - 1))
        complain($sformatf("write burst at %h: wlast is %b on beat %0d of %0d", burst.address, beat.last,
                       k, burst.beats));
      address = {burst.address[39:4], 4'b0} + 40'(k) * 16;
      if (k == 0 && (beat.strobe & ((16'h1 << burst.address[3:0]) - 16'h1)) != 0)
        complain($sformatf("write burst at %h has strobes below its address", burst.address));
      index = word_index(address);
      if (response == OKAY && index >= 0) begin
        for (int b = 0; b < 16; b++)
          if (beat.strobe[b])
            memory_words[index][8 * b +: 8] = beat.data[8 * b +: 8];
      end
    end
    write_bursts++;
    return response;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      write_addresses.delete();
      write_beats.delete();
      replies.delete();
      reads.delete();
      read_beat = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      int claimed;

      // take transfers of this edge
      if (first_request_cycle == 0 && ((awvalid && awready) || (arvalid && arready)))
        first_request_cycle = core_cycle;
      if (awvalid && awready) begin
        burst_t burst;
        if (trace)
          $display("cycle %0d: AW %h length %0d", core_cycle, awaddr, awlen);
        burst.response = check_burst("write", awaddr, awlen, awsize, awburst);
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        write_addresses.push_back(burst);
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
      end
      if (arvalid && arready) begin
        read_t request;
        if (trace)
          $display("cycle %0d: AR %h length %0d", core_cycle, araddr, arlen);
        request.response = check_burst("read", araddr, arlen, arsize, arburst);
        if (read_bursts == read_error_at || (read_error_armed && araddr == read_error_address)) begin
          request.response = SLVERR;
          read_error_armed = read_error_armed && araddr != read_error_address;
          read_errors++;
        end
        read_bursts++;
        request.address = araddr;
        request.beats = int'(arlen) + 1;
        request.due = due_cycle();
        reads.push_back(request);
      end
      if (bvalid && bready) begin
        void'(replies.pop_front());
        last_response_cycle = core_cycle;
      end
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == reads[0].beats) begin
          void'(reads.pop_front());
          read_beat = 0;
        end
      end

      // complete bursts whose beats have all arrived
      while (write_addresses.size() > 0 && write_beats.size() >= write_addresses[0].beats) begin
        reply_t reply;
        reply.response = write_burst(write_addresses.pop_front());
        reply.due = due_cycle();
        replies.push_back(reply);
      end

      // choose the ready signals for the next edge
      claimed = 0;
      foreach (write_addresses[k]) claimed += write_addresses[k].beats;
      if (w_first)
        awready <= awvalid && write_beats.size() - claimed >= int'(awlen) + 1 && grant(0);
      else
        awready <= grant(0);
      if (aw_first)
        wready <= write_addresses.size() > 0 && grant(1);
      else
        wready <= write_beats.size() < WRITE_BUFFER && grant(1);
      arready <= reads.size() < 8 && grant(3);

      // present the next write response
      if (!bvalid || bready) begin
        if (replies.size() > 0 && replies[0].due <= core_cycle && grant(2)) begin
          bvalid <= 1'b1;
          bresp <= replies[0].response;
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'($urandom);
        end
      end

      // present the next read beat
      if (!rvalid || rready) begin
        if (reads.size() > 0 && reads[0].due <= core_cycle && grant(4)) begin
          logic [39:0] address;
          int index;
          address = {reads[0].address[39:4], 4'b0} + 40'(read_beat) * 16;
          index = word_index(address);
          rvalid <= 1'b1;
          rdata <= (index >= 0) ? memory_words[index] : {4{$urandom}};
          rresp <= reads[0].response;
          rlast <= read_beat == reads[0].beats - 1;
        end else begin
          rvalid <= 1'b0;
          rdata <= {4{$urandom}};
          rresp <= 2'($urandom);
          rlast <= 1'($urandom);
        end
      end
    end
  end

endmodule
