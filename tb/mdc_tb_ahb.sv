module mdc_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // hresetn changes after the rising edge, requests are driven next and
  // sampled just before the following edge
  localparam real RESET = 0.3;
  localparam real DRIVE = 0.6;
  localparam real SAMPLE = 2.1;

  localparam int WAIT_LIMIT = 2000;

  longint transfers;
  longint errors_seen;
  bit judging;

  function automatic void drive_idle();
    hsel = 1'($urandom);
    htrans = IDLE;
    haddr = 8'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'd2;
    hwdata = $urandom;
  endfunction

  // transfers are queued by the runs and driven by this module's own process,
  // because Verilator 5.046 does not always carry a write made from class code
  // through the design's combinational logic.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [2:0] size;
    logic [31:0] data;
  } request_t;

  request_t requests [$];
  longint issued;
  longint completed;
  logic [31:0] result_data;
  int result_response;

  // hclk cycles with HREADYOUT low in the last transfer, address and data phase together, and in its data phase alone
  int result_waits;
  int waits_seen;
  int result_data_waits;
  int data_waits_seen;

  task automatic transfer(input bit write, input logic [7:0] address, input logic [2:0] size, input logic [31:0] data,
                          output logic [31:0] read_data, output int response);
    request_t request;
    longint ticket;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    requests.push_back(request);
    issued++;
    ticket = issued;
    wait (completed == ticket);
    read_data = result_data;
    response = result_response;
  endtask

  // one transfer, from a drive point: address phase until HREADY, then data phase
  task automatic execute(input request_t request, output logic [31:0] read_data, output int response);
    int waits;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = request.address;
    hwrite = request.write;
    hsize = request.size;
    read_data = 32'h0;

    waits = 0;
    forever begin
      #(SAMPLE - DRIVE);
      if (hresetn !== 1'b1) begin
        response = ABORTED;
        return;
      end
      if (hreadyout === 1'b1) begin
        break;
      end
      waits++;
      waits_seen++;
      if (waits > WAIT_LIMIT) begin
        mdc_tb.scoreboard.fail($sformatf("AHB address phase to %h waited %0d cycles", request.address, waits));
        response = ABORTED;
        return;
      end
      @(posedge hclk);
      #(DRIVE);
    end

    @(posedge hclk);
    #(DRIVE);
    drive_idle();
    hwdata = request.write ? request.data : $urandom;
    waits = 0;
    forever begin
      #(SAMPLE - DRIVE);
      if (hresetn !== 1'b1) begin
        response = ABORTED;
        return;
      end
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        response = (hresp === 1'b1) ? ERROR : OKAY;
        break;
      end
      waits++;
      waits_seen++;
      data_waits_seen++;
      if (waits > WAIT_LIMIT) begin
        mdc_tb.scoreboard.fail($sformatf("AHB data phase to %h waited %0d cycles", request.address, waits));
        response = ABORTED;
        return;
      end
      @(posedge hclk);
      #(DRIVE);
    end
    transfers++;
    if (response == ERROR) begin
      errors_seen++;
    end
  endtask

  // a transfer queued before a drive point starts its address phase there
  initial begin
    issued = 0;
    completed = 0;
    forever begin
      @(posedge hclk);
      #(DRIVE);
      if (hresetn !== 1'b1) begin
        drive_idle();
      end
      while (requests.size() > 0) begin
        request_t request;
        logic [31:0] read_data;
        int response;
        request = requests.pop_front();
        waits_seen = 0;
        data_waits_seen = 0;
        if (hresetn !== 1'b1) begin
          read_data = 32'h0;
          response = ABORTED;
        end else begin
          execute(request, read_data, response);
          @(posedge hclk);
          #(DRIVE);
          if (requests.size() == 0) begin
            drive_idle();
          end
        end
        result_data = read_data;
        result_response = response;
        result_waits = waits_seen;
        result_data_waits = data_waits_seen;
        completed++;
        #0;
      end
    end
  end

  // protocol rules of the subordinate, checked every cycle once the fabric reset has acted
  logic previous_idle;
  logic previous_hresp;
  logic previous_hreadyout;

  initial begin
    transfers = 0;
    errors_seen = 0;
    judging = 1'b0;
    previous_idle = 1'b0;
    previous_hresp = 1'b0;
    previous_hreadyout = 1'b1;
    drive_idle();
    forever begin
      @(posedge hclk);
      #(SAMPLE);
      if (hresetn !== 1'b1) begin
        judging = 1'b1;
        previous_idle = 1'b0;
        previous_hresp = 1'b0;
        previous_hreadyout = 1'b1;
        continue;
      end
      if (!judging) begin
        continue;
      end
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1) begin
        mdc_tb.scoreboard.fail("AHB HREADYOUT unknown");
      end
      if (previous_idle && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        mdc_tb.scoreboard.fail("AHB IDLE transfer not answered OKAY with no wait");
      end
      if (hresp === 1'b1 && hreadyout === 1'b1 && !(previous_hresp === 1'b1 && previous_hreadyout === 1'b0)) begin
        mdc_tb.scoreboard.fail("AHB ERROR response not two cycles long");
      end
      if (previous_hresp === 1'b1 && previous_hreadyout === 1'b0 && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
        mdc_tb.scoreboard.fail("AHB ERROR response not completed in its second cycle");
      end
      previous_idle = hsel === 1'b1 && htrans === IDLE && hreadyout === 1'b1;
      previous_hresp = hresp;
      previous_hreadyout = hreadyout;
    end
  end

endmodule
