// AHB-Lite master with zero-wait pipelined transfers

`timescale 1ns/1ps

module ahb_master
  import bench_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int LIST_DEPTH = 256;
  localparam real DRIVE_DELAY = 0.1;

  // result codes
  localparam int RESULT_OKAY      = 0;
  localparam int RESULT_ERROR     = 1;
  localparam int RESULT_MALFORMED = 2;
  localparam int RESULT_CANCELLED = 3;

  // transfer list
  logic        list_select [0:LIST_DEPTH-1];
  logic [1:0]  list_trans  [0:LIST_DEPTH-1];
  logic        list_write  [0:LIST_DEPTH-1];
  logic [11:0] list_address [0:LIST_DEPTH-1];
  logic [2:0]  list_size   [0:LIST_DEPTH-1];
  logic [31:0] list_wdata  [0:LIST_DEPTH-1];
  int          list_length = 0;

  // results
  logic [31:0] result_rdata [0:LIST_DEPTH-1];
  int          result_code  [0:LIST_DEPTH-1];

  // Cancelling is the master's choice in the first ERROR cycle. With it set,
  // the transfer waiting in its address phase is replaced by IDLE and issued
  // again after the ERROR; without it, the transfer goes on.
  bit cancel_on_error = 1'b0;

  // abort drives IDLE at the next edge and drops the rest of the list
  bit abort = 1'b0;

  // The slave ignores hburst and hprot and decodes every beat on its own, so
  // they are drawn at random, and back-to-back beats after the first go as SEQ.
  bit vary_control = 1'b0;
  logic [31:0] random_state = 32'h00AB_C0DE;

  bit busy = 1'b0;
  bit trace = 1'b0;
  int unsigned transfers_done = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = 12'h000;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = 32'h0;
  end

  // bus ownership among the bench's processes
  task automatic lock();
    while (busy) begin
      @(posedge hclk);
    end
    busy = 1'b1;
  endtask

  task automatic unlock();
    busy = 1'b0;
  endtask

  // list building
  task automatic clear_list();
    list_length = 0;
  endtask

  task automatic add(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                     input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ,
                     input logic select = 1'b1);
    if (list_length >= LIST_DEPTH) begin
      fail("AHB transfer list overflow in the bench");
    end
    list_select[list_length]  = select;
    list_trans[list_length]   = trans;
    list_write[list_length]   = write;
    list_address[list_length] = address;
    list_size[list_length]    = size;
    list_wdata[list_length]   = wdata;
    list_length++;
  endtask

  // Outputs change a little after the edge, so that every simulator settles
  // the slave's input logic from them before the next edge.
  task automatic drive_address(input int index, input bit follows);
    #(DRIVE_DELAY);
    hsel   = list_select[index];
    haddr  = list_address[index];
    htrans = list_trans[index];
    hwrite = list_write[index];
    hsize  = list_size[index];
    hburst = (list_trans[index] == HTRANS_SEQ) ? 3'd1 : 3'd0;
    hprot  = 4'b0011;
    if (vary_control) begin
      hburst = 3'(random_next(random_state));
      hprot  = 4'(random_next(random_state));
      if (follows && list_trans[index] == HTRANS_NONSEQ && random_next(random_state) % 2 == 0) begin
        htrans = HTRANS_SEQ;
      end
    end
  endtask

  task automatic drive_idle();
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Runs the list back to back. With aligned set the caller is at an hclk
  // edge and the first address phase is driven for the next edge.
  task automatic run(input bit aligned = 1'b0);
    int issue;
    int address_slot;
    int data_slot;
    int wait_cycles;
    bit first_error;
    logic ready;
    logic response;
    logic [31:0] read_data;

    for (int index = 0; index < list_length; index++) begin
      result_code[index]  = RESULT_CANCELLED;
      result_rdata[index] = 32'hx;
    end

    if (!aligned) begin
      @(posedge hclk);
    end

    issue        = 0;
    address_slot = -1;
    data_slot    = -1;
    wait_cycles  = 0;
    first_error  = 1'b0;

    if (list_length > 0) begin
      drive_address(0, 1'b0);
      address_slot = 0;
      issue        = 1;
    end

    while (address_slot >= 0 || data_slot >= 0) begin
      @(posedge hclk);
      ready     = hreadyout;
      response  = hresp;
      read_data = hrdata;

      if (abort) begin
        drive_idle();
        break;
      end

      // data phase held
      if (data_slot >= 0 && ready !== 1'b1) begin
        if (response === 1'b1 && !first_error) begin
          first_error = 1'b1;
          if (cancel_on_error && address_slot >= 0) begin
            issue        = address_slot;
            address_slot = -1;
            drive_idle();
          end
        end else begin
          wait_cycles++;
        end
        if (wait_cycles > 16) begin
          fail($sformatf("AHB transfer to 0x%03h held for more than 16 cycles", list_address[data_slot]));
        end
        continue;
      end

      // data phase ends
      if (data_slot >= 0) begin
        result_rdata[data_slot] = read_data;
        if (ready === 1'b1 && response === 1'b0 && !first_error && wait_cycles == 0) begin
          result_code[data_slot] = RESULT_OKAY;
        end else if (ready === 1'b1 && response === 1'b1 && first_error && wait_cycles == 0) begin
          result_code[data_slot] = RESULT_ERROR;
        end else begin
          result_code[data_slot] = RESULT_MALFORMED;
        end
        transfers_done++;
        if (trace) begin
          $display("[%0.3f ns] AHB %s 0x%03h size %0d trans %0d sel %0d data 0x%08h: %0d", $realtime,
                   list_write[data_slot] ? "write" : "read", list_address[data_slot], list_size[data_slot],
                   list_trans[data_slot], list_select[data_slot],
                   list_write[data_slot] ? list_wdata[data_slot] : read_data, result_code[data_slot]);
        end
      end

      // address phase taken
      data_slot   = address_slot;
      wait_cycles = 0;
      first_error = 1'b0;
      if (issue < list_length) begin
        drive_address(issue, data_slot >= 0);
        address_slot = issue;
        issue++;
      end else begin
        drive_idle();
        address_slot = -1;
      end
      if (data_slot >= 0 && list_write[data_slot]) begin
        hwdata = list_wdata[data_slot];
      end
    end
  endtask

endmodule
