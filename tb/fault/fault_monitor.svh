// fault campaign: pin signature against a fault-free run, and single flips from a schedule

// every change of an output pin or of the flash bus is folded with its time into one word
wire [100:0] pins = {spw_dout, spw_sout, flash_dq, flash_cle, flash_ale, flash_we_n, flash_re_n, flash_ce_n,
                     flash_wp_n};
longint unsigned signature = 64'hCBF2_9CE4_8422_2325;

always @(pins)
  signature = ((signature ^ pins[63:0]) * 64'h0000_0100_0000_01B3 ^ {27'd0, pins[100:64]}
               ^ longint'($realtime * 1000.0)) * 64'h0000_0100_0000_01B3;

// the fault-free run writes the signature every period, a faulty run compares and stops at the first difference
bit fault_golden = 0;
bit fault_compare = 0;
int fault_trace = 0;
real fault_period_ns = 1000.0;

initial begin
  string path;
  if ($value$plusargs("fault_golden=%s", path)) begin
    fault_golden = 1;
    fault_trace = $fopen(path, "w");
  end else if ($value$plusargs("fault_compare=%s", path)) begin
    fault_compare = 1;
    fault_trace = $fopen(path, "r");
  end
  void'($value$plusargs("fault_period_ns=%f", fault_period_ns));
  if ((fault_golden || fault_compare) && fault_trace == 0) $fatal(1, "fault monitor: cannot open %s", path);
  if (fault_golden || fault_compare)
    forever begin
      #(fault_period_ns);
      fault_checkpoint(0);
    end
end

// periodic lines are marked c and the last one e, so that a run stopped early skips the closing comparison
task automatic fault_checkpoint(bit last);
  string tag;
  longint unsigned expected;
  if (fault_golden) $fwrite(fault_trace, "%s %016h\n", last ? "e" : "c", signature);
  if (fault_compare) begin
    if ($fscanf(fault_trace, "%s %h\n", tag, expected) != 2 || (tag == "e" && !last)) begin
      $display("FAULT pins differ at %0.0f ns: the fault-free run had ended", $realtime);
      $fflush();
      if (!last) $finish;
    end else if ((tag == "e" || !last) && expected != signature) begin
      $display("FAULT pins differ at %0.0f ns", $realtime);
      $fflush();
      if (!last) $finish;
    end
  end
endtask

final begin
  if (fault_golden || fault_compare) begin
    fault_checkpoint(1);
    $display("FAULT run ends at %0.0f ns with signature %016h", $realtime, signature);
  end
end

// flips from the schedule, one line a flip: time in ps, cell, and word and bit in a memory
`include "fault_sites.svh"

initial begin
  string path;
  int schedule;
  longint unsigned when_ps;
  int site, address, index;
  if ($value$plusargs("fault_schedule=%s", path)) begin
    schedule = $fopen(path, "r");
    if (schedule == 0) $fatal(1, "fault monitor: cannot open %s", path);
    while ($fscanf(schedule, "%d %d %d %d\n", when_ps, site, address, index) == 4) begin
      if (real'(when_ps) > $realtime * 1000.0) #((real'(when_ps) - $realtime * 1000.0) / 1000.0);
      fault_flip(site, address, index);
      $display("FAULT flip %0d %0d %0d at %0.3f ns", site, address, index, $realtime);
    end
  end
end

// a run can stop early: the small campaign and the runs that narrow a difference down to its site
initial begin
  real stop_ns;
  if ($value$plusargs("fault_stop_ns=%f", stop_ns)) begin
    #(stop_ns);
    $display("FAULT window ends at %0.0f ns", $realtime);
    $finish;
  end
end
