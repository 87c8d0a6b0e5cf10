// Four-state reset bench

module reset_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 6;
  localparam int POWER_UP_CYCLES = 20;
  localparam int STALL_LIMIT = 5000;
  localparam int MAX_LINES = 8192;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ID = 12'h1FC;
  localparam logic [31:0] ID_VALUE = 32'h5456_5352;

  // Ports, unknown until the resets are driven
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [39:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic [39:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  tvsr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, pclk at an odd phase to clk
  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // Vectors
  string cases = "tests/cases/basic/";
  int output_target = 1 << 30;
  logic [31:0] counts [3];
  logic [43:0] writes [MAX_LINES];
  logic [43:0] inputs [MAX_LINES];
  logic [43:0] outputs [MAX_LINES];

  // Verdict
  int unknowns = 0;
  int mismatches = 0;
  int inputs_taken = 0;
  int outputs_seen = 0;
  int cycle = 0;
  int last_progress = 0;
  bit checking = 1'b0;
  bit running = 1'b0;

  function automatic void unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("reset: %s is %0b at %0t ps, cycle %0d after release", name, value, $time, cycle);
    end
  endfunction

  // Check the core outputs on every clk edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(m_axis_tuser)) unknown("m_axis_tuser", m_axis_tuser);
    end
  end

  // Check the APB outputs on every pclk edge, and read data on a read
  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown(pready)) unknown("pready", pready);
      if ($isunknown(pslverr)) unknown("pslverr", pslverr);
      if ($isunknown(irq)) unknown("irq", irq);
      if (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0 && pready === 1'b1 && $isunknown(prdata)) begin
        unknown("prdata", prdata);
      end
    end
  end

  // Count input beats
  always @(posedge clk) begin
    if (running && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      inputs_taken <= inputs_taken + 1;
      last_progress <= cycle;
    end
  end

  // Compare output beats
  always @(posedge clk) begin
    if (running && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== outputs[outputs_seen][41:0]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("traffic: output beat %0d is %h, expected %h", outputs_seen,
                   {m_axis_tuser, m_axis_tlast, m_axis_tdata}, outputs[outputs_seen][41:0]);
        end
      end
      outputs_seen <= outputs_seen + 1;
      last_progress <= cycle;
    end
  end

  // Drive the input stream at full rate
  always @(negedge clk) begin
    if (running) begin
      s_axis_tvalid = inputs_taken < int'(counts[1]);
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = inputs[inputs_taken][41:0];
    end
  end

  // APB access, driven on falling edges
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < 400) begin
      waits++;
      @(posedge pclk);
    end
    read_data = prdata;
    if (waits >= 400) begin
      $display("traffic: APB access to 0x%03h not completed in 400 pclk cycles", address);
      mismatches++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  logic [31:0] read_data;
  logic [131:0] last_lines;

  initial begin
    if ($value$plusargs("cases=%s", cases)) begin
    end
    if ($value$plusargs("outputs=%d", output_target)) begin
    end

    // Read the case
    counts[0] = '0;
    counts[1] = '0;
    counts[2] = '0;
    $readmemh({cases, "count.hex"}, counts);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || $isunknown({counts[0], counts[1], counts[2]}) ||
        counts[0] > MAX_LINES || counts[1] > MAX_LINES || counts[2] > MAX_LINES) begin
      $display("reset: case %s could not be read", cases);
      $display("FAIL reset bench");
      $finish;
    end
    $readmemh({cases, "cfg.hex"}, writes, 0, counts[0] - 1);
    $readmemh({cases, "in.hex"}, inputs, 0, counts[1] - 1);
    $readmemh({cases, "out.hex"}, outputs, 0, counts[2] - 1);
    last_lines = {writes[counts[0] - 1], inputs[counts[1] - 1], outputs[counts[2] - 1]};
    if ($isunknown(last_lines)) begin
      $display("reset: case %s is shorter than its counts", cases);
      $display("FAIL reset bench");
      $finish;
    end
    if (output_target > int'(counts[2])) begin
      output_target = int'(counts[2]);
    end
    $display("reset: case %s, %0d writes, %0d input beats, %0d output beats, run to %0d outputs", cases,
             counts[0], counts[1], counts[2], output_target);

    // Run the clocks with every input unknown
    repeat (POWER_UP_CYCLES) @(posedge clk);

    // Assert both resets and quiet the inputs
    $display("reset: both resets asserted at %0t ps", $time);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    checking = 1'b1;
    $display("reset: both resets released at %0t ps, outputs checked from here", $time);

    // Read the identity and status
    apb_access(1'b0, ADDRESS_ID, '0, read_data);
    if (read_data !== ID_VALUE) begin
      $display("traffic: ID reads %h", read_data);
      mismatches++;
    end
    apb_access(1'b0, ADDRESS_STATUS, '0, read_data);

    // Configure and commit
    for (int i = 0; i < int'(counts[0]); i++) begin
      apb_access(1'b1, writes[i][43:32], writes[i][31:0], read_data);
    end
    $display("traffic: %0d register writes done at cycle %0d", counts[0], cycle);

    // Give COMMIT time to reach the core before the first beat
    #300;

    // Stream until enough outputs have been compared
    m_axis_tready = 1'b1;
    running = 1'b1;
    last_progress = cycle;
    while (outputs_seen < output_target && cycle - last_progress < STALL_LIMIT) begin
      repeat (500) @(posedge clk);
      $display("traffic: cycle %0d, %0d input beats taken, %0d output beats", cycle, inputs_taken, outputs_seen);
    end
    running = 1'b0;
    apb_access(1'b0, ADDRESS_STATUS, '0, read_data);
    @(posedge clk);

    // Verdict
    $display("FIGURE reset_unknown_outputs %0d", unknowns);
    $display("FIGURE reset_input_beats %0d", inputs_taken);
    $display("FIGURE reset_output_beats %0d", outputs_seen);
    $display("FIGURE reset_output_mismatches %0d", mismatches);
    if (unknowns == 0 && mismatches == 0 && inputs_taken > 0 && outputs_seen >= output_target) begin
      $display("PASS reset bench");
    end else begin
      $display("FAIL reset bench");
    end
    $finish;
  end

endmodule
