`timescale 1ns / 1ps

// Writes the command list of the bench's built-in test spi, as the bench builds it for a core
// period, one command a line in hex. With +sweep the list starts at the late-link sweep. make
// late-link-program compares the sweep at 7.407 ns with the end of release 2.0's list, whose
// program had no period (built with +define+NO_PERIOD).
module program_dump;
  import bench_pkg::*;
  import test_program_pkg::*;

  localparam string SWEEP_NOTE = "link enabled as an event ends";

  initial begin
    test_program plan;
    real         period_ns;
    string       path;
    int          file;
    int          first;

    period_ns = 7.407;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("out=%s", path)) begin
      $display("FAIL no +out=FILE given");
      $finish;
    end
    plan = new();
`ifndef NO_PERIOD
    plan.period_ns = period_ns;
`endif
    plan.build_spi();
    plan.emit({8'hFF, 56'h0});

    first = 0;
    if ($test$plusargs("sweep")) begin
      first = -1;
      foreach (plan.notes[index])
        if (first < 0 && plan.notes[index] == SWEEP_NOTE)
          first = index;
      if (first < 0) begin
        $display("FAIL no note '%s' in test spi", SWEEP_NOTE);
        $finish;
      end
    end

    file = $fopen(path, "w");
    if (file == 0) begin
      $display("FAIL cannot write %s", path);
      $finish;
    end
    foreach (plan.commands[index])
      if (index >= first)
        $fdisplay(file, "%h", plan.commands[index]);
    $fclose(file);
    if (mismatches != 0)
      $display("FAIL the program reported %0d mismatches", mismatches);
    else
      $display("PASS %0d commands of test spi at %0.3f ns written to %s", plan.commands.size() - first,
               period_ns, path);
    $finish;
  end
endmodule
