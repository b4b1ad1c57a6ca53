module tb_front_end (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic [1:0] ant_sel,
  output logic [1:0] smp_i,
  output logic [1:0] smp_q
);
  import cedrela_tb_pkg::*;

  // SAMPLE RUNS
  logic [5:0] sample[$];                 // {antenna, smp_i, smp_q}
  int         run_first[$];
  int         run_length[$];

  // RUN STATE
  bit         enabled = 0;               // set once the start-up resets have acted
  int         armed_run = 0;             // run that the next sequencer start begins, -1 for none
  int         active_run = -1;
  bit         checking = 0;              // ant_sel still follows the active run
  int         position = 0;              // clk_smp falls since the start, 0 just after edge s
  int         presented = -1;            // sample slots of the active run passed at the pins
  int         latency = 0;
  int         latency_next = 0;          // tag_latency that the next start takes
  logic [1:0] previous_antenna = 2'd0;

  initial begin
    smp_i = 2'd0;
    smp_q = 2'd0;
  end

  function string load(string path);
    int fd;
    int value;
    int first = 0;

    fd = $fopen(path, "r");
    if (fd == 0) return {"cannot read ", path};
    while ($fscanf(fd, "%h", value) == 1) begin
      if (value == 'h100) begin
        run_first.push_back(first);
        run_length.push_back(sample.size() - first);
        first = sample.size();
      end else begin
        sample.push_back(value[5:0]);
      end
    end
    $fclose(fd);
    if (sample.size() > first) begin
      run_first.push_back(first);
      run_length.push_back(sample.size() - first);
    end
    if (run_first.size() == 0) return {path, " holds no sample"};
    return "";
  endfunction

  function logic [1:0] antenna_of(int index);
    return sample[run_first[active_run] + index][5:4];
  endfunction

  // OPERATIONS
  function void arm_next();
    if (armed_run >= 0) return;
    armed_run = active_run + 1;
    if (armed_run >= run_first.size()) bench_fail($sformatf("op 08 asks for run %0d, samples.hex has %0d", armed_run, run_first.size()));
  endfunction

  function void cut_run();
    checking = 0;
    previous_antenna = 2'd0;
  endfunction

  task automatic wait_sample(int index);
    int run = armed_run >= 0 ? armed_run : active_run;
    wait (active_run == run && presented >= index);
  endtask

  // SAMPLE TIMING
  // Edge s is the clk_smp rise after which ant_sel first leaves 0 for slot 0.
  // Sample n is driven at the fall before edge s + 1 + latency + n, and
  // ant_sel must show its antenna at the fall before edge s + 1 + n.
  always @(negedge clk_smp) begin
    if (enabled && rst_smp_n) begin
      detect_start();
      if (active_run >= 0) begin
        if (checking && position < run_length[active_run] && ant_sel !== antenna_of(position)) begin
          if (armed_run >= 0)
            checking = 0;
          else
            bench_fail($sformatf("ant_sel %0d, expected %0d for sample %0d of run %0d", ant_sel, antenna_of(position),
                                 position, active_run));
        end
        // past the end of the run the last sample stays, and the count goes on
        if (position >= latency) begin
          presented = position - latency;
          if (presented < run_length[active_run]) {smp_i, smp_q} = sample[run_first[active_run] + presented][3:0];
        end
        position++;
      end
      previous_antenna = ant_sel;
    end
  end

  // A start while armed is a rise of ant_sel from 0 that the active run does
  // not explain.
  function void detect_start();
    bit explained;
    if (armed_run < 0 || previous_antenna != 2'd0 || ant_sel == 2'd0) return;
    explained = active_run >= 0 && checking && position < run_length[active_run] && ant_sel == antenna_of(position);
    if (explained) return;
    active_run = armed_run;
    armed_run = -1;
    checking = 1;
    position = 0;
    presented = -1;
    latency = latency_next;
  endfunction

endmodule
