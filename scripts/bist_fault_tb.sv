// ----------------------------------------------------------------------------
// bist_fault_tb.sv
// Memory BIST through the TAP with stuck SRAM bits
// ----------------------------------------------------------------------------

// Plusargs:
//   +ram=none|desc|tmpl|bank0..bank7  SRAM whose A_DOUT bit is stuck
//   +bit=N +stuck=0|1                 the stuck bit and its value
//   +expect=pass|fail                 outcome the case must show
//   +name=TEXT                        case name in the printed lines
// Compile with +define+NETLIST for a flat netlist with escaped instance names.

`timescale 1ns / 1ps

`define MACRO_PINS(m) \
    .clk      (m .A_CLK),      .men      (m .A_MEN),      .wen      (m .A_WEN), \
    .ren      (m .A_REN),      .bist_clk (m .A_BIST_CLK), .bist_en  (m .A_BIST_EN), \
    .bist_men (m .A_BIST_MEN), .bist_wen (m .A_BIST_WEN), .bist_ren (m .A_BIST_REN), \
    .dout     (m .A_DOUT)

`define STUCK_AT(m) \
    if (stuck_value) force m .A_DOUT[i] = 1'b1; \
    else             force m .A_DOUT[i] = 1'b0;

module bist_fault_tb;

    localparam real CORE_HALF   = 4.2553;
    localparam real AHB_HALF    = 8.33335;
    localparam real TCK_HALF    = 25.0;
    localparam real TIME_OUT_NS = 400000.0;
    localparam int  POLL_IDLE   = 100;
    localparam int  POLL_LIMIT  = 60;

    localparam logic [3:0]  IR_BIST_START  = 4'b1000;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE   = 32'h0A51_0001;
    localparam logic [15:0] ST_BUSY        = 16'h0001;
    localparam logic [15:0] ST_DONE        = 16'h0002;
    localparam logic [15:0] ST_REFUSED     = 16'h0004;
    localparam logic [15:0] ST_FAIL        = 16'h0008;
    localparam logic [11:0] REG_STATUS     = 12'h008;
    localparam logic [11:0] REG_COMMAND    = 12'h00C;
    localparam logic [11:0] REG_TMPL_ADDR  = 12'h030;
    localparam logic [11:0] REG_TMPL_LO    = 12'h034;
    localparam logic [11:0] REG_TMPL_HI    = 12'h038;
    localparam int          TMPL_WRITES    = 8;
    localparam int          QUARTER_WORDS  = 1024;

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------

    logic core_clk    = 1'b0;
    logic ahb_hclk    = 1'b0;
    logic tap_tck     = 1'b0;
    logic core_rst_n  = 1'b0;
    logic ahb_hresetn = 1'b0;
    logic test_rst_n  = 1'b0;
    logic tap_tms     = 1'b1;
    logic tap_tdi     = 1'b0;

    logic        raster_ready = 1'b0;
    logic        ahb_hsel     = 1'b0;
    logic [11:0] ahb_haddr    = 12'd0;
    logic [1:0]  ahb_htrans   = 2'd0;
    logic        ahb_hwrite   = 1'b0;
    logic [31:0] ahb_hwdata   = 32'd0;

    wire        desc_ready;
    wire        fetch_valid;
    wire [31:0] fetch_data;
    wire        sample_ready;
    wire        raster_valid;
    wire [63:0] raster_data;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        tap_tdo;
    wire        tap_tdo_en;
    wire [7:0]  scan_out;

    // Three asynchronous clocks at the rates of the interface, with offsets
    initial forever #(CORE_HALF) core_clk = ~core_clk;
    initial begin
        #3.1;
        forever #(AHB_HALF) ahb_hclk = ~ahb_hclk;
    end
    initial begin
        #11.7;
        forever #(TCK_HALF) tap_tck = ~tap_tck;
    end

    wrangel_ras dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .test_rst_n    (test_rst_n),
        .desc_valid    (1'b0),
        .desc_ready    (desc_ready),
        .desc_data     (64'd0),
        .fetch_valid   (fetch_valid),
        .fetch_ready   (1'b0),
        .fetch_data    (fetch_data),
        .sample_valid  (1'b0),
        .sample_ready  (sample_ready),
        .sample_data   (32'd0),
        .raster_valid  (raster_valid),
        .raster_ready  (raster_ready),
        .raster_data   (raster_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .tap_tck       (tap_tck),
        .tap_tms       (tap_tms),
        .tap_tdi       (tap_tdi),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case selection
    // ------------------------------------------------------------------------

    string case_name;
    string ram_arg;
    string expect_arg;
    int    fault_ram   = -1;
    int    fault_bit   = -1;
    int    stuck_value = 0;
    bit    expect_fail = 1'b0;
    bit    case_ready  = 1'b0;
    bit    setup_error = 1'b0;

    // Status bit 4 + index names the memory: 0 descriptor, 1 template,
    // 2 to 9 banks 0 to 7
    function automatic string ram_name(int index);
        if (index == 0) return "desc";
        if (index == 1) return "tmpl";
        return $sformatf("bank%0d", index - 2);
    endfunction

    function automatic string fail_names(logic [9:0] rams);
        string names;
        names = "";
        for (int k = 0; k < 10; k++) begin
            if (rams[k] === 1'b1) begin
                if (names != "") names = {names, ","};
                names = {names, ram_name(k)};
            end
        end
        if (names == "") names = "none";
        return names;
    endfunction

    initial begin
        if (!$value$plusargs("name=%s", case_name)) case_name = "unnamed";
        if (!$value$plusargs("ram=%s", ram_arg)) setup_error = 1'b1;
        if (!$value$plusargs("expect=%s", expect_arg)) setup_error = 1'b1;
        if (!setup_error) begin
            for (int k = 0; k < 10; k++)
                if (ram_arg == ram_name(k)) fault_ram = k;
            if (ram_arg != "none") begin
                if (fault_ram < 0) setup_error = 1'b1;
                if (!$value$plusargs("bit=%d", fault_bit)) setup_error = 1'b1;
                if (!$value$plusargs("stuck=%d", stuck_value)) setup_error = 1'b1;
                if (fault_bit < 0 || fault_bit > 63 || stuck_value < 0 || stuck_value > 1)
                    setup_error = 1'b1;
            end
            if (expect_arg == "fail") expect_fail = 1'b1;
            else if (expect_arg != "pass") setup_error = 1'b1;
        end
        case_ready = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Stuck bit on one SRAM's read data
    // ------------------------------------------------------------------------

    // One forcing block per bit, so that every force names a constant bit
    for (genvar i = 0; i < 64; i++) begin : g_stuck
        initial begin
            wait (case_ready);
            if (!setup_error && fault_bit == i) begin
`ifdef NETLIST
                case (fault_ram)
                    0: begin `STUCK_AT(dut.\u_desc_ram.u_macro ) end
                    1: begin `STUCK_AT(dut.\u_tmpl_ram.u_macro ) end
                    2: begin `STUCK_AT(dut.\g_bank[0].u_bank_ram.u_macro ) end
                    3: begin `STUCK_AT(dut.\g_bank[1].u_bank_ram.u_macro ) end
                    4: begin `STUCK_AT(dut.\g_bank[2].u_bank_ram.u_macro ) end
                    5: begin `STUCK_AT(dut.\g_bank[3].u_bank_ram.u_macro ) end
                    6: begin `STUCK_AT(dut.\g_bank[4].u_bank_ram.u_macro ) end
                    7: begin `STUCK_AT(dut.\g_bank[5].u_bank_ram.u_macro ) end
                    8: begin `STUCK_AT(dut.\g_bank[6].u_bank_ram.u_macro ) end
                    9: begin `STUCK_AT(dut.\g_bank[7].u_bank_ram.u_macro ) end
                    default: ;
                endcase
`else
                case (fault_ram)
                    0: begin `STUCK_AT(dut.u_desc_ram.u_macro) end
                    1: begin `STUCK_AT(dut.u_tmpl_ram.u_macro) end
                    2: begin `STUCK_AT(dut.g_bank[0].u_bank_ram.u_macro) end
                    3: begin `STUCK_AT(dut.g_bank[1].u_bank_ram.u_macro) end
                    4: begin `STUCK_AT(dut.g_bank[2].u_bank_ram.u_macro) end
                    5: begin `STUCK_AT(dut.g_bank[3].u_bank_ram.u_macro) end
                    6: begin `STUCK_AT(dut.g_bank[4].u_bank_ram.u_macro) end
                    7: begin `STUCK_AT(dut.g_bank[5].u_bank_ram.u_macro) end
                    8: begin `STUCK_AT(dut.g_bank[6].u_bank_ram.u_macro) end
                    9: begin `STUCK_AT(dut.g_bank[7].u_bank_ram.u_macro) end
                    default: ;
                endcase
`endif
            end
        end
    end

    // ------------------------------------------------------------------------
    // A_DOUT holds without a read, on every macro
    // ------------------------------------------------------------------------

`ifdef NETLIST
    dout_hold_check #(.NAME("desc"))  u_hold_0 (`MACRO_PINS(dut.\u_desc_ram.u_macro ));
    dout_hold_check #(.NAME("tmpl"))  u_hold_1 (`MACRO_PINS(dut.\u_tmpl_ram.u_macro ));
    dout_hold_check #(.NAME("bank0")) u_hold_2 (`MACRO_PINS(dut.\g_bank[0].u_bank_ram.u_macro ));
    dout_hold_check #(.NAME("bank1")) u_hold_3 (`MACRO_PINS(dut.\g_bank[1].u_bank_ram.u_macro ));
    dout_hold_check #(.NAME("bank2")) u_hold_4 (`MACRO_PINS(dut.\g_bank[2].u_bank_ram.u_macro ));
    dout_hold_check #(.NAME("bank3")) u_hold_5 (`MACRO_PINS(dut.\g_bank[3].u_bank_ram.u_macro ));
    dout_hold_check #(.NAME("bank4")) u_hold_6 (`MACRO_PINS(dut.\g_bank[4].u_bank_ram.u_macro ));
    dout_hold_check #(.NAME("bank5")) u_hold_7 (`MACRO_PINS(dut.\g_bank[5].u_bank_ram.u_macro ));
    dout_hold_check #(.NAME("bank6")) u_hold_8 (`MACRO_PINS(dut.\g_bank[6].u_bank_ram.u_macro ));
    dout_hold_check #(.NAME("bank7")) u_hold_9 (`MACRO_PINS(dut.\g_bank[7].u_bank_ram.u_macro ));
`else
    dout_hold_check #(.NAME("desc"))  u_hold_0 (`MACRO_PINS(dut.u_desc_ram.u_macro));
    dout_hold_check #(.NAME("tmpl"))  u_hold_1 (`MACRO_PINS(dut.u_tmpl_ram.u_macro));
    dout_hold_check #(.NAME("bank0")) u_hold_2 (`MACRO_PINS(dut.g_bank[0].u_bank_ram.u_macro));
    dout_hold_check #(.NAME("bank1")) u_hold_3 (`MACRO_PINS(dut.g_bank[1].u_bank_ram.u_macro));
    dout_hold_check #(.NAME("bank2")) u_hold_4 (`MACRO_PINS(dut.g_bank[2].u_bank_ram.u_macro));
    dout_hold_check #(.NAME("bank3")) u_hold_5 (`MACRO_PINS(dut.g_bank[3].u_bank_ram.u_macro));
    dout_hold_check #(.NAME("bank4")) u_hold_6 (`MACRO_PINS(dut.g_bank[4].u_bank_ram.u_macro));
    dout_hold_check #(.NAME("bank5")) u_hold_7 (`MACRO_PINS(dut.g_bank[5].u_bank_ram.u_macro));
    dout_hold_check #(.NAME("bank6")) u_hold_8 (`MACRO_PINS(dut.g_bank[6].u_bank_ram.u_macro));
    dout_hold_check #(.NAME("bank7")) u_hold_9 (`MACRO_PINS(dut.g_bank[7].u_bank_ram.u_macro));
`endif

    // ------------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------------

    string tap_error = "";

    // TMS and TDI change after the falling edge; TDO, which changes on the
    // falling edge, is read just before the rise
    task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
        @(negedge tap_tck);
        #1;
        tap_tms = tms;
        tap_tdi = tdi;
        #(TCK_HALF - 6.0);
        tdo = tap_tdo;
        @(posedge tap_tck);
    endtask

    task automatic tap_idle(int count);
        logic tdo;
        repeat (count) tap_step(1'b0, 1'b0, tdo);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_ir(input logic [3:0] code);
        logic       tdo;
        logic [3:0] captured;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int k = 0; k < 4; k++) begin
            tap_step(k == 3, code[k], tdo);
            captured[k] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        if (captured !== 4'b0101 && tap_error == "")
            tap_error = $sformatf("instruction register captured %b, expected 0101", captured);
    endtask

    task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        logic tdo;
        data_out = '0;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int k = 0; k < length; k++) begin
            tap_step(k == length - 1, data_in[k], tdo);
            data_out[k] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
    endtask

    task automatic read_status(output logic [15:0] status);
        logic [31:0] value;
        tap_dr(16, 32'd0, value);
        status = value[15:0];
    endtask

    // ------------------------------------------------------------------------
    // AHB and raster port
    // ------------------------------------------------------------------------

    string traffic_error = "";
    int    raster_words  = 0;
    int    raster_nonzero = 0;

    // The slave is alone on the bus, so HREADY is its own HREADYOUT. Inputs
    // change 1 ns after a rising HCLK, outputs are read 1 ns before one.
    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error);
        int waits;
        @(posedge ahb_hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr  = address;
        @(posedge ahb_hclk);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = wdata;
        waits      = 0;
        forever begin
            #(2.0 * AHB_HALF - 2.0);
            rdata = ahb_hrdata;
            error = ahb_hresp;
            if (ahb_hreadyout === 1'b1 || waits > 8) break;
            waits++;
            @(posedge ahb_hclk);
            #1;
        end
        if (ahb_hreadyout !== 1'b1 && traffic_error == "")
            traffic_error = $sformatf("AHB transfer to %h never ended", address);
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        ahb_transfer(1'b1, address, wdata, rdata, error);
        if (error !== 1'b0 && traffic_error == "")
            traffic_error = $sformatf("AHB write of %h to %h ended with ERROR", wdata, address);
    endtask

    // Wait until STATUS shows the bits of mask equal to value
    task automatic ahb_wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
        logic [31:0] rdata;
        logic        error;
        int          reads;
        reads = 0;
        do begin
            ahb_transfer(1'b0, REG_STATUS, 32'd0, rdata, error);
            reads++;
        end while ((rdata & mask) !== value && reads < limit);
        if ((rdata & mask) !== value && traffic_error == "")
            traffic_error = $sformatf("STATUS %h, waited for %h under mask %h", rdata, value, mask);
    endtask

    always @(posedge core_clk) begin
        if (raster_valid === 1'b1 && raster_ready === 1'b1) begin
            raster_words++;
            if (raster_data !== 64'd0) raster_nonzero++;
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    logic [15:0] status;
    logic [15:0] again;
    logic [15:0] wanted;
    logic [31:0] idcode;
    logic        tdo;
    bit          busy_seen;
    bit          finished;
    int          polls;
    int          hold_errors;
    string       outcome;
    string       fault_text;
    string       traffic_text;

    // Under Verilator a run ends with its time step, so the caller is held
    // here and prints nothing after its verdict
    task automatic finish_case(input string verdict);
        $display("%s", verdict);
        $finish;
        #1;
    endtask

    initial begin
        #(TIME_OUT_NS);
        $display("BIST NO RESULT %s: time-out at %0.0f ns", case_name, $realtime);
        finish_case($sformatf("CASE WRONG %s: time-out before the status was read", case_name));
    end

    initial begin
        wait (case_ready);
        if (setup_error)
            finish_case($sformatf("CASE WRONG %s: bad plusargs ram=%s expect=%s", case_name, ram_arg, expect_arg));
        fault_text = "no fault";
        if (fault_ram >= 0)
            fault_text = $sformatf("%s A_DOUT[%0d] stuck-at-%0d", ram_name(fault_ram), fault_bit, stuck_value);
        $display("BIST case %s: %s, expect %s", case_name, fault_text, expect_arg);

        // Resets: AHB released on a rising HCLK, core released between
        // edges, TAP reset released after a falling TCK
        repeat (20) @(posedge core_clk);
        @(posedge ahb_hclk);
        #1;
        ahb_hresetn = 1'b1;
        @(posedge core_clk);
        #(2.0 * CORE_HALF * 0.23);
        core_rst_n = 1'b1;
        @(negedge tap_tck);
        #1;
        test_rst_n = 1'b1;

        // TAP in Run-Test/Idle, then IDCODE proves the TDO path
        tap_step(1'b0, 1'b0, tdo);
        tap_dr(32, 32'd0, idcode);
        if (idcode !== IDCODE_VALUE)
            finish_case($sformatf("CASE WRONG %s: IDCODE reads %h, expected %h, status cannot be read",
                                  case_name, idcode, IDCODE_VALUE));

        // The 512-cycle clear ends when desc_ready rises
        fork
            wait (desc_ready === 1'b1);
            repeat (2000) @(posedge core_clk);
        join_any
        disable fork;
        if (desc_ready !== 1'b1)
            finish_case($sformatf("CASE WRONG %s: desc_ready never rose after core reset", case_name));
        tap_idle(16);

        // Start, then poll the status until the run is done
        tap_ir(IR_BIST_START);
        tap_dr(1, 32'd1, idcode);
        tap_idle(12);
        tap_ir(IR_BIST_STATUS);
        read_status(status);
        busy_seen = (status & ST_BUSY) != 0;
        finished  = 1'b0;
        polls     = 1;
        while (!finished && polls < POLL_LIMIT) begin
            if ((status & ST_REFUSED) != 0 || ^status === 1'bx) begin
                finished = 1'b1;
            end else if ((status & (ST_BUSY | ST_DONE)) == ST_DONE) begin
                // Read once more, so that a capture across the end of the
                // run cannot give a mixed word
                read_status(again);
                polls++;
                finished = 1'b1;
                if (again !== status) begin
                    status   = again;
                    finished = 1'b0;
                end
            end else begin
                busy_seen = busy_seen | ((status & ST_BUSY) != 0);
                tap_idle(POLL_IDLE);
                read_status(status);
                polls++;
            end
        end

        // What the status shows
        if (^status === 1'bx) begin
            outcome = $sformatf("BIST NO RESULT %s: status %h has unknown bits", case_name, status);
        end else if ((status & ST_REFUSED) != 0) begin
            outcome = $sformatf("BIST NO RESULT %s: start refused, status 0x%04h", case_name, status);
        end else if ((status & (ST_BUSY | ST_DONE)) != ST_DONE) begin
            outcome = $sformatf("BIST NO RESULT %s: not done after %0d reads, status 0x%04h",
                                case_name, polls, status);
        end else if ((status & ST_FAIL) == 0) begin
            outcome = $sformatf("BIST PASS %s: status 0x%04h, fail_ram %s", case_name, status,
                                fail_names(status[13:4]));
        end else begin
            outcome = $sformatf("BIST FAIL detected %s: status 0x%04h, fail_ram %s", case_name, status,
                                fail_names(status[13:4]));
        end
        $display("%s; %s", outcome, fault_text);
        $display("BIST status read %0d times after the start, busy seen %0d, last read ends at %0.0f ns",
                 polls, busy_seen, $realtime);

        // Functional traffic after the run: template writes and a readout
        // of quarter plane 0, so that every macro sees functional writes
        // and the banks functional reads under the hold check
        ahb_wait_status(32'h3, 32'h1, 200);
        for (int w = 0; w < TMPL_WRITES; w++) begin
            ahb_write(REG_TMPL_ADDR, 32'(w * 37));
            ahb_write(REG_TMPL_LO, 32'h0f0f_0000 + 32'(w));
            ahb_write(REG_TMPL_HI, 32'h7f7f_0000 + 32'(w));
            ahb_wait_status(32'h8, 32'h0, 200);
        end
        raster_ready = 1'b1;
        ahb_write(REG_COMMAND, 32'd0);
        ahb_wait_status(32'h4, 32'h0, 2000);
        repeat (8) @(posedge core_clk);
        raster_ready = 1'b0;
        if (raster_words != QUARTER_WORDS && traffic_error == "")
            traffic_error = $sformatf("readout sent %0d words, expected %0d", raster_words, QUARTER_WORDS);
        // After a run the raster is zero; a stuck bank bit may show in it
        if (raster_nonzero != 0 && fault_ram < 2 && traffic_error == "")
            traffic_error = $sformatf("%0d of %0d raster words after the run are not zero",
                                      raster_nonzero, raster_words);
        traffic_text = "ok";
        if (traffic_error != "") traffic_text = traffic_error;
        $display("TRAFFIC %s: %0d template writes, readout of %0d words (%0d not zero), %s, ends at %0.0f ns",
                 case_name, TMPL_WRITES, raster_words, raster_nonzero, traffic_text, $realtime);

        // A_DOUT holding
        hold_errors = u_hold_0.report() + u_hold_1.report() + u_hold_2.report() + u_hold_3.report() +
                      u_hold_4.report() + u_hold_5.report() + u_hold_6.report() + u_hold_7.report() +
                      u_hold_8.report() + u_hold_9.report();
        if (hold_errors == 0)
            $display("HOLD OK %s: no A_DOUT change without a read on any of 10 macros", case_name);
        else
            $display("HOLD FAIL %s: %0d A_DOUT changes without a read", case_name, hold_errors);

        // Verdict: a fault must name exactly its own memory
        wanted = ST_DONE;
        if (expect_fail && fault_ram >= 0) wanted = ST_DONE | ST_FAIL | (16'h0010 << fault_ram);
        if (tap_error != "")
            finish_case($sformatf("CASE WRONG %s: %s", case_name, tap_error));
        if (!busy_seen)
            finish_case($sformatf("CASE WRONG %s: the run was never seen busy", case_name));
        if ((status & (ST_BUSY | ST_DONE | ST_REFUSED)) !== ST_DONE || ^status === 1'bx)
            finish_case($sformatf("CASE WRONG %s: no finished run, status 0x%04h", case_name, status));
        if (hold_errors != 0)
            finish_case($sformatf("CASE WRONG %s: A_DOUT changed without a read", case_name));
        if (traffic_error != "")
            finish_case($sformatf("CASE WRONG %s: traffic after the run: %s", case_name, traffic_error));
        if (expect_fail && fault_ram < 0) begin
            if ((status & ST_FAIL) == 0)
                finish_case($sformatf("CASE WRONG %s: expected a fail, status 0x%04h", case_name, status));
        end else if (status !== wanted) begin
            finish_case($sformatf("CASE WRONG %s: status 0x%04h, expected 0x%04h", case_name, status, wanted));
        end
        finish_case($sformatf("CASE OK %s: status 0x%04h as expected", case_name, status));
    end

endmodule

// ----------------------------------------------------------------------------
// A_DOUT of one macro changes only after a read
// ----------------------------------------------------------------------------

// The kit model takes the BIST port while A_BIST_EN is high and the
// functional port otherwise, on the clock of the selected port. A read is
// MEN and REN (a write with REN set writes through). The word seen at one
// edge is the result of the operation at the edge before, so a change
// between two edges is charged to the operation of the first.
module dout_hold_check #(
    parameter NAME = "ram"
) (
    input logic        clk,
    input logic        men,
    input logic        wen,
    input logic        ren,
    input logic        bist_clk,
    input logic        bist_en,
    input logic        bist_men,
    input logic        bist_wen,
    input logic        bist_ren,
    input logic [63:0] dout
);

    wire  sel_clk = (bist_en === 1'b1) ? bist_clk : clk;
    wire  sel_men = (bist_en === 1'b1) ? bist_men : men;
    wire  sel_wen = (bist_en === 1'b1) ? bist_wen : wen;
    wire  sel_ren = (bist_en === 1'b1) ? bist_ren : ren;

    logic [63:0] held;
    bit          started     = 1'b0;
    bit          last_read   = 1'b0;
    bit          last_write  = 1'b0;
    bit          last_bist   = 1'b0;
    int          func_writes = 0;
    int          func_reads  = 0;
    int          bist_writes = 0;
    int          bist_reads  = 0;
    int          write_held  = 0;
    int          read_moved  = 0;
    int          bist_moved  = 0;
    int          errors      = 0;
    realtime     first_error = 0.0;

    always @(posedge sel_clk) begin
        if (started && dout !== held) begin
            if (last_read) begin
                read_moved++;
                if (last_bist) bist_moved++;
            end else begin
                errors++;
                if (errors == 1) first_error = $realtime;
            end
        end else if (started && last_write) begin
            write_held++;
        end
        started    = 1'b1;
        held       = dout;
        last_bist  = (bist_en === 1'b1);
        last_read  = (sel_men === 1'b1) && (sel_ren === 1'b1);
        last_write = (sel_men === 1'b1) && (sel_wen === 1'b1) && !last_read;
        if (last_read && last_bist)   bist_reads++;
        if (last_read && !last_bist)  func_reads++;
        if (last_write && last_bist)  bist_writes++;
        if (last_write && !last_bist) func_writes++;
    end

    function automatic int report();
        string first;
        string counts;
        first = "";
        if (errors != 0) first = $sformatf(", first seen at %0.1f ns", first_error);
        counts = $sformatf("functional writes %0d, reads %0d; BIST writes %0d, reads %0d",
                           func_writes, func_reads, bist_writes, bist_reads);
        $display("HOLD %s %s; held over %0d writes; changed after %0d reads (%0d BIST); %0d changes without a read%s",
                 NAME, counts, write_held, read_moved, bist_moved, errors, first);
        return errors;
    endfunction

endmodule
