// Register map testbench, at the ports of tld

module register_map;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SKEW = 0.2;

  localparam [1:0] IDLE = 2'b00;
  localparam [1:0] NONSEQ = 2'b10;
  localparam [2:0] WORD = 3'd2;

  localparam [11:0] ID = 12'h000;
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] IRQ_STATUS = 12'h00C;
  localparam [11:0] IRQ_ENABLE = 12'h010;
  localparam [11:0] UNMAPPED = 12'h014;

  localparam [31:0] ID_VALUE = 32'h544C_4401;
  localparam [31:0] BUS_ERROR = 32'h0000_0002;

  // Reset lengths
  localparam POWER_UP_HCLK_CYCLES = 16;
  localparam POWER_UP_CORE_CYCLES = 24;
  localparam HCLK_RESET_CYCLES = 7;
  localparam CORE_RESET_CYCLES = 18;

  reg hclk = 1'b0;
  reg clk_core = 1'b0;
  reg hresetn = 1'b0;
  reg rst_core_n = 1'b0;

  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'h000;
  reg [1:0] ahb_htrans = IDLE;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = WORD;
  reg [31:0] ahb_hwdata = 32'h0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;

  wire [17:0] scan_out;
  wire raw_tready;
  wire [127:0] lamp_tdata;
  wire lamp_tvalid;
  wire lamp_tlast;

  // The only slave on the bus
  wire ahb_hready = ahb_hreadyout;

  always #1.25 hclk = ~hclk;

  always begin
    #0.455 clk_core = ~clk_core;
    #0.454 clk_core = ~clk_core;
  end

  tld dut (
    .scan_en(1'b0),
    .scan_in(18'h0),
    .scan_out(scan_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .raw_tdata(64'h0),
    .raw_tvalid(1'b0),
    .raw_tready(raw_tready),
    .raw_tlast(1'b0),
    .raw_tuser(1'b0),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lamp_tdata(lamp_tdata),
    .lamp_tvalid(lamp_tvalid),
    .lamp_tready(1'b1),
    .lamp_tlast(lamp_tlast)
  );

  // Register map

  function automatic bit in_window(input [11:0] address);
    return address[11:10] == 2'b01;
  endfunction

  function automatic string top_name(input [11:0] address);
    case (address)
      12'h000: return "ID";
      12'h004: return "CTRL";
      12'h008: return "STATUS";
      12'h00C: return "IRQ_STATUS";
      12'h010: return "IRQ_ENABLE";
      12'h020: return "FRAME_SIZE";
      12'h024: return "BAND_TOP";
      12'h028: return "WB_GAIN_A";
      12'h02C: return "WB_GAIN_B";
      12'h030: return "MAP_CONFIRM";
      12'h034: return "MAP_PRUNE";
      12'h040: return "SNAP_FRAME";
      12'h044: return "SNAP_CANDIDATES";
      12'h048: return "SNAP_DUPLICATES";
      12'h04C: return "SNAP_OUT_OF_BAND";
      12'h050: return "SNAP_LAMPS";
      12'h054: return "SNAP_DROPS0";
      12'h058: return "SNAP_DROPS1";
      12'h05C: return "SNAP_DROPS2";
      12'h060: return "SNAP_DROPS3";
      default: return "";
    endcase
  endfunction

  // Bits that read back as written
  function automatic [31:0] field_mask(input [11:0] address);
    if (in_window(address)) begin
      case (address[7:2])
        6'd0, 6'd1, 6'd2, 6'd3: return 32'h0000_03FF;
        6'd4, 6'd5, 6'd6, 6'd7: return 32'h0000_03FF;
        6'd8: return 32'h0000_7FFF;
        6'd9: return 32'hFFFF_FFFF;
        6'd10: return 32'h0000_00FF;
        default: return address[7:6] == 2'b01 ? 32'h00FF_FFFF : 32'h0;
      endcase
    end
    case (address)
      CTRL: return 32'h0000_0002;
      IRQ_ENABLE: return 32'h0000_001F;
      12'h020: return 32'h0FFF_0FFF;
      12'h024: return 32'h0000_0FFF;
      12'h028: return 32'h03FF_03FF;
      12'h02C: return 32'h03FF_03FF;
      12'h030: return 32'h0007_FFFF;
      12'h034: return 32'h070F_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit read_write(input [11:0] address);
    return field_mask(address) != 32'h0;
  endfunction

  function automatic bit mapped(input [11:0] address);
    return read_write(address) || top_name(address) != "";
  endfunction

  function automatic bit writable(input [11:0] address);
    return read_write(address) || address == IRQ_STATUS;
  endfunction

  function automatic string word_name(input [11:0] address);
    if (in_window(address))
      return $sformatf("engine %0d word %0d", address[9:8], address[7:2]);
    if (top_name(address) != "")
      return top_name(address);
    return $sformatf("address 0x%03h", address);
  endfunction

  // Expected contents
  reg [31:0] model [0:1023];
  string phase = "power-up";
  integer failures = 0;

  task automatic reset_model;
    integer index;
    for (index = 0; index < 1024; index = index + 1)
      model[index] = 32'h0;
    model[ID >> 2] = ID_VALUE;
  endtask

  task automatic fail(input string name, input [31:0] read_value, input [31:0] expected);
    failures = failures + 1;
    $display("REGISTER FAIL: %s, read 0x%08h, expected 0x%08h (%s)",
             name, read_value, expected, phase);
  endtask

  // Transfer list
  localparam LIST_SIZE = 1024;
  reg list_write [0:LIST_SIZE-1];
  reg [11:0] list_address [0:LIST_SIZE-1];
  reg [31:0] list_data [0:LIST_SIZE-1];
  reg [2:0] list_size [0:LIST_SIZE-1];
  integer list_length = 0;

  task automatic add(input bit write, input [11:0] address, input [31:0] data, input [2:0] size);
    if (write && address == CTRL && data[0])
      $fatal(1, "this testbench starts no commit");
    list_write[list_length] = write;
    list_address[list_length] = address;
    list_data[list_length] = data;
    list_size[list_length] = size;
    list_length = list_length + 1;
  endtask

  task automatic drive_address(input integer index);
    if (index < list_length) begin
      ahb_hsel = 1'b1;
      ahb_htrans = NONSEQ;
      ahb_haddr = list_address[index];
      ahb_hwrite = list_write[index];
      ahb_hsize = list_size[index];
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_hwrite = 1'b0;
      ahb_hsize = WORD;
    end
  endtask

  // Outcome of one transfer, with the model following the documented behaviour
  task automatic complete(input integer index, input bit error, input [31:0] read_data,
                          input [31:0] expected_read);
    reg [11:0] address;
    reg [31:0] data;
    bit expect_error;

    address = list_address[index];
    data = list_data[index];
    expect_error = !mapped(address) || list_size[index] != WORD
      || (list_write[index] && !writable(address));
    if (error != expect_error)
      fail({word_name(address), " response"}, error, expect_error);
    if (!list_write[index] && !error && !expect_error && read_data !== expected_read)
      fail(word_name(address), read_data, expected_read);

    if (expect_error)
      model[IRQ_STATUS >> 2] = model[IRQ_STATUS >> 2] | BUS_ERROR;
    else if (list_write[index] && address == IRQ_STATUS)
      model[address >> 2] = model[address >> 2] & ~data;
    else if (list_write[index])
      model[address >> 2] = data & field_mask(address);
  endtask

  // Runs the list back to back from one hclk edge plus SKEW to another. The next address
  // phase is held through an ERROR response and taken with its second cycle. Read data is
  // expected as the model stood when the address phase was taken, so a read right after a
  // write of the same register expects the old value.
  task automatic run_list;
    integer issued;
    integer active;
    integer waits;
    bit error_cycle;
    bit done;
    bit error;
    reg [31:0] read_data;
    reg [31:0] expected_read;
    reg [31:0] taken_read;

    issued = 0;
    active = -1;
    waits = 0;
    error_cycle = 1'b0;
    drive_address(issued);
    while (issued < list_length || active >= 0) begin
      @(posedge hclk);
      read_data = ahb_hrdata;
      done = 1'b0;
      error = 1'b0;

      // Data phase
      if (active >= 0) begin
        casez ({ahb_hreadyout, ahb_hresp, error_cycle})
          3'b100: done = 1'b1;
          3'b111: begin
            done = 1'b1;
            error = 1'b1;
          end
          3'b010: error_cycle = 1'b1;
          3'b000: waits = waits + 1;
          default: begin
            fail({word_name(list_address[active]), " hreadyout, hresp and ERROR cycle"},
                 {ahb_hreadyout, ahb_hresp, error_cycle}, {2'b10, error_cycle});
            done = 1'b1;
            error = 1'b1;
          end
        endcase
        if (waits > 16)
          done = 1'b1;
        if (done && waits != 0)
          fail({word_name(list_address[active]), " wait states"}, waits, 0);
      end

      // Address phase
      if (issued < list_length)
        taken_read = model[list_address[issued] >> 2];
      if (done) begin
        complete(active, error, read_data, expected_read);
        active = -1;
        waits = 0;
        error_cycle = 1'b0;
      end
      if (ahb_hreadyout === 1'b1 && active < 0 && issued < list_length) begin
        active = issued;
        expected_read = taken_read;
        issued = issued + 1;
      end

      #SKEW;
      drive_address(issued);
      if (active >= 0)
        ahb_hwdata = list_write[active] ? list_data[active] : 32'h0;
    end
    list_length = 0;
  endtask


  task automatic read_map;
    integer index;
    for (index = 0; index < 1024; index = index + 1)
      if (mapped(index << 2))
        add(1'b0, index << 2, 32'h0, WORD);
    run_list;
  endtask

  // The address pattern puts the word index in every 10-bit group, so no two words match
  task automatic write_map(input [31:0] pattern, input bit by_address);
    integer index;
    reg [11:0] address;
    reg [31:0] data;
    for (index = 0; index < 1024; index = index + 1) begin
      address = index << 2;
      data = by_address ? {2'b01, address[11:2], address[11:2], address[11:2]} : pattern;
      if (address == CTRL)
        data[0] = 1'b0;
      if (read_write(address))
        add(1'b1, address, data, WORD);
    end
    run_list;
  endtask

  function automatic bit probe_source(input [11:0] address);
    return mapped(address)
      && (!in_window(address) || address[7:2] == 6'd0 || address[7:2] == 6'd31);
  endfunction

  // Every unmapped word of the first page and the windows, and the unmapped words that a
  // decoder ignoring one of address bits 8 to 11 would take for a top register or for the
  // first or last word of a window.
  function automatic bit outside_map(input [11:0] address);
    if (mapped(address))
      return 1'b0;
    if (address < 12'h100 || in_window(address))
      return 1'b1;
    return probe_source(address ^ 12'h100) || probe_source(address ^ 12'h200)
      || probe_source(address ^ 12'h400) || probe_source(address ^ 12'h800);
  endfunction

  task automatic check_irq;
    reg expected;
    repeat (2) @(posedge hclk);
    #SKEW;
    expected = |(model[IRQ_STATUS >> 2] & model[IRQ_ENABLE >> 2]);
    if (irq !== expected)
      fail("irq", irq, expected);
  endtask

  task automatic reset_hclk_domain;
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #SKEW;
    hresetn = 1'b1;
    reset_model;
  endtask

  task automatic reset_core;
    @(posedge clk_core);
    #SKEW;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #SKEW;
    rst_core_n = 1'b1;
  endtask

  task automatic end_phase;
    if (failures != 0)
      $fatal(1, "register checks failed: %0d (%s)", failures, phase);
  endtask

  initial begin
    #100_000;
    $fatal(1, "register map testbench timed out (%s)", phase);
  end

  initial begin
    integer index;
    reg [11:0] address;
    reg [2:0] size;

    // Power-up, both resets
    fork
      begin
        repeat (POWER_UP_CORE_CYCLES) @(posedge clk_core);
        #SKEW;
        rst_core_n = 1'b1;
      end
      begin
        repeat (POWER_UP_HCLK_CYCLES) @(posedge hclk);
        #SKEW;
        hresetn = 1'b1;
      end
    join
    reset_model;

    // Reset values, then ERROR outside the map
    read_map;
    for (index = 0; index < 1024; index = index + 1)
      if (outside_map(index << 2))
        add(1'b0, index << 2, 32'h0, WORD);
    run_list;
    check_irq;

    // BUS_ERROR, cleared by a write of one
    add(1'b0, IRQ_STATUS, 32'h0, WORD);
    add(1'b1, IRQ_STATUS, BUS_ERROR, WORD);
    add(1'b0, IRQ_STATUS, 32'h0, WORD);
    add(1'b0, IRQ_STATUS, 32'h0, WORD);
    run_list;
    end_phase;

    // Write and read back
    phase = "write and read back";
    write_map(32'hFFFF_FFFF, 1'b0);
    read_map;
    check_irq;
    write_map(32'hAAAA_AAAA, 1'b0);
    read_map;
    write_map(32'h5555_5555, 1'b0);
    read_map;
    write_map(32'h0, 1'b1);

    // Writes that must change nothing
    for (index = 0; index < 1024; index = index + 1) begin
      address = index << 2;
      if (outside_map(address) || (mapped(address) && !writable(address)))
        add(1'b1, address, 32'hFFFF_FFFF, WORD);
    end
    size = 3'd0;
    for (index = 0; index < 1024; index = index + 1) begin
      address = index << 2;
      if (read_write(address)) begin
        add(1'b1, address, 32'hFFFF_FFFE, size);
        size = size == 3'd1 ? 3'd3 : size + 3'd1;
      end
    end
    run_list;
    read_map;

    // Read in the data phase of a write
    add(1'b1, 12'h020, 32'h0123_4567, WORD);
    add(1'b0, 12'h020, 32'h0, WORD);
    add(1'b0, 12'h020, 32'h0, WORD);
    add(1'b1, 12'h624, 32'h89AB_CDEF, WORD);
    add(1'b0, 12'h624, 32'h0, WORD);
    add(1'b0, 12'h624, 32'h0, WORD);
    run_list;
    check_irq;
    end_phase;

    // hresetn alone, after all ones and after 0x55555555
    phase = "hresetn alone after 0xffffffff";
    write_map(32'hFFFF_FFFF, 1'b0);
    add(1'b0, UNMAPPED, 32'h0, WORD);
    run_list;
    check_irq;
    reset_hclk_domain;
    read_map;
    check_irq;
    end_phase;

    phase = "hresetn alone after 0x55555555";
    write_map(32'h5555_5555, 1'b0);
    add(1'b0, UNMAPPED, 32'h0, WORD);
    run_list;
    check_irq;
    reset_hclk_domain;
    read_map;
    check_irq;
    end_phase;

    // rst_core_n alone leaves the register file as it was
    phase = "rst_core_n alone";
    write_map(32'h0, 1'b1);
    add(1'b0, UNMAPPED, 32'h0, WORD);
    run_list;
    fork
      reset_core;
      read_map;
    join
    read_map;
    check_irq;
    end_phase;

    $display("REGISTER PASS");
    $finish;
  end

endmodule
