// AHB-Lite master
`timescale 1ns/1ps

module tb_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct {
    int id;
    logic [31:0] address;
    logic write;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    logic [2:0] burst;
  } request_t;

  request_t pending [$];
  ahb_result_t results [int];
  longint address_start [int];
  int next_id;
  int done_count;
  longint cycle;
  int idle_percent;
  int busy_percent;
  bit random_mode;

  bit address_active;
  request_t address_request;
  bit data_active;
  request_t data_request;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    next_id = 0;
    done_count = 0;
    cycle = 0;
    idle_percent = 0;
    busy_percent = 0;
    random_mode = 1'b0;
    address_active = 1'b0;
    data_active = 1'b0;
  end

  function automatic int push(logic [31:0] address, logic write, logic [31:0] data, logic [2:0] size,
                              logic [1:0] trans, logic [2:0] burst);
    request_t request;
    request.id = next_id;
    request.address = address;
    request.write = write;
    request.data = data;
    request.size = size;
    request.trans = trans;
    request.burst = burst;
    pending.push_back(request);
    next_id++;
    return request.id;
  endfunction

  function automatic bit finished(int id);
    return results.exists(id);
  endfunction

  task automatic wait_done(int id, output ahb_result_t result);
    while (!results.exists(id))
      @(posedge clk);
    result = results[id];
    results.delete(id);
  endtask

  // Run one single transfer and wait for its outcome.
  task automatic access(logic [31:0] address, logic write, logic [31:0] data, logic [2:0] size,
                        output ahb_result_t result);
    int id;
    id = push(address, write, data, size, NONSEQ, 3'b000);
    wait_done(id, result);
  endtask

  // Run an incrementing burst of word transfers, reads when data is empty.
  task automatic burst(logic [31:0] address, int count, logic write, ref logic [31:0] data [],
                       ref ahb_result_t outcome []);
    int first;
    first = next_id;
    for (int k = 0; k < count; k++)
      void'(push(address + 32'(4 * k), write, write ? data[k] : $urandom, 3'b010,
                 k == 0 ? NONSEQ : SEQ, 3'b001));
    outcome = new[count];
    for (int k = 0; k < count; k++)
      wait_done(first + k, outcome[k]);
  endtask

  function automatic void finish(request_t request, int outcome, logic [31:0] data);
    ahb_result_t result;
    result.outcome = outcome;
    result.data = data;
    result.address_cycle = address_start.exists(request.id) ? address_start[request.id] : 0;
    address_start.delete(request.id);
    result.done_cycle = cycle;
    result.done_time = $realtime;
    results[request.id] = result;
    done_count++;
  endfunction

  function automatic void drive_idle();
    hsel <= 1'($urandom);
    haddr <= $urandom;
    htrans <= IDLE;
    hwrite <= 1'($urandom);
    hsize <= 3'b010;
    hburst <= 3'b000;
  endfunction

  // Drive each cycle's address phase; the data phase follows the accepted one.
  always @(posedge clk) begin
    cycle++;
    if (random_mode) begin
      hsel <= 1'($urandom);
      haddr <= {19'b0, 13'($urandom)};
      htrans <= 2'($urandom);
      hwrite <= 1'($urandom);
      hsize <= 3'($urandom);
      hwdata <= $urandom;
    end else if (!rst_n) begin
      if (data_active)
        finish(data_request, 2, '0);
      if (address_active)
        finish(address_request, 2, '0);
      data_active = 1'b0;
      address_active = 1'b0;
      hsel <= 1'b0;
      htrans <= IDLE;
    end else if (hready) begin
      if (data_active) begin
        finish(data_request, hresp ? 1 : 0, hrdata);
        data_active = 1'b0;
      end
      if (address_active) begin
        data_request = address_request;
        data_active = 1'b1;
        address_active = 1'b0;
        hwdata <= data_request.write ? data_request.data : $urandom;
      end else begin
        hwdata <= $urandom;
      end
      if (pending.size() > 0 && pending[0].trans == SEQ && busy_percent > 0 &&
          $urandom_range(99, 0) < busy_percent) begin
        htrans <= BUSY;
        haddr <= pending[0].address;
      end else if (pending.size() > 0 &&
                   (pending[0].trans == SEQ || $urandom_range(99, 0) >= idle_percent)) begin
        address_request = pending.pop_front();
        address_active = 1'b1;
        hsel <= 1'b1;
        haddr <= address_request.address;
        htrans <= address_request.trans;
        hwrite <= address_request.write;
        hsize <= address_request.size;
        hburst <= address_request.burst;
        results.delete(address_request.id);
        address_start[address_request.id] = cycle;
      end else begin
        drive_idle();
      end
    end
  end

endmodule
