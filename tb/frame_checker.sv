class frame_checker;

  // EXPECTED STREAM
  logic [63:0] expected[$];
  int          frame_first[$];
  int          frame_length[$];
  int          frame_channel[$];
  int          frame_epoch[$];
  bit          frame_marked[$];            // a reset in the program may abandon it
  realtime     frame_end[$];               // when its tlast was taken, whole frames only
  longint      frame_rate_samples[$];      // its channels x 16 x epoch_blocks
  int          next_frame = 0;

  // RECEIVED FRAME
  logic [63:0] received[$];
  int          words_taken = 0;

  // EXCUSES
  bit          reset_since_frame = 0;
  bit          stalls_used = 0;
  bit          deadline_cuts = 0;          // the packer's deadline may close a frame by overrun

  // A case outside the model's range compares only the status fields that
  // its stimulus fixes: channel, epoch, mode, saturated, reset and overrun.
  bit          status_only = 0;

  // TALLIES
  int          matched = 0;
  int          cut_frames = 0;
  int          overrun_frames = 0;
  int          lost_flags = 0;
  int          skipped = 0;
  int          dropped_partial = 0;

  // THROUGHPUT
  int          epoch_blocks = 40;
  int          most_channels = 0;

  // FRAMES WITH A STATUS WORD, IN ARRIVAL ORDER
  bit          frame_mode[$];
  bit          frame_upper[$];             // holds a channel numbered 4 to 7 in its slice

  function string load(string path);
    int          fd;
    int          flag;
    int          first = 0;
    logic [63:0] word;

    fd = $fopen(path, "r");
    if (fd == 0) return {"cannot read ", path};
    while ($fscanf(fd, "%h %h", flag, word) == 2) begin
      expected.push_back(word);
      if (flag[0]) begin
        int length = expected.size() - first;
        if (length % CHANNEL_WORDS != 0) begin
          $fclose(fd);
          return $sformatf("%s: frame %0d has %0d words, not whole channels", path, frame_first.size(), length);
        end
        frame_first.push_back(first);
        frame_length.push_back(length);
        frame_channel.push_back(int'(expected[first + STATUS_SLOT][15:11]));
        frame_epoch.push_back(int'(expected[first + STATUS_SLOT][10:6]));
        frame_marked.push_back(0);
        frame_end.push_back(-1.0);
        frame_rate_samples.push_back(0);
        first = expected.size();
      end
    end
    $fclose(fd);
    if (first != expected.size()) return {path, " ends inside a frame"};
    if (frame_first.size() == 0) return {path, " holds no frame"};
    return "";
  endfunction

  function bit all_received();
    return next_frame >= frame_first.size();
  endfunction

  function string frame_text(int frame);
    return $sformatf("expected frame %0d (channel %0d, epoch %0d, %0d words)", frame, frame_channel[frame],
                     frame_epoch[frame], frame_length[frame]);
  endfunction

  // WORD INTAKE
  function void take(logic [63:0] word, bit last, realtime taken_at);
    words_taken++;
    received.push_back(word);
    if (last) begin
      judge(taken_at);
      received.delete();
    end else if (received.size() > LONGEST_FRAME) begin
      bench_fail($sformatf("%0d stream words without tlast", received.size()));
      received.delete();
    end
  endfunction

  // The read side clears under rst_fab_n, so a frame that was open at the
  // pins never gets its tlast. Its words are dropped unjudged.
  function void fab_reset();
    if (received.size() > 0) dropped_partial++;
    received.delete();
    reset_since_frame = 1;
  endfunction

  function void core_reset();
    reset_since_frame = 1;
  endfunction

  // FRAME JUDGEMENT
  // Every failure returns at once, since $finish lets the time step run on.
  function void judge(realtime taken_at);
    int          count = received.size();
    logic [63:0] closing = received[count - 1];
    bit          cut = closing[0] || closing[1];
    bit          whole_key = count >= CHANNEL_WORDS + (cut ? 1 : 0);
    logic [63:0] key = whole_key ? received[STATUS_SLOT] : closing;
    int          found = -1;
    int          compared;
    int          first;

    if (!cut && count < CHANNEL_WORDS) begin
      bench_fail($sformatf("received frame of %0d words ends without overrun or reset (last word %016h)", count, closing));
      return;
    end
    if (cut && closing[0] && !stalls_used && !deadline_cuts) begin
      bench_fail($sformatf("received frame of %0d words is closed by overrun, but the DMA never stalled (last word %016h)",
                           count, closing));
      return;
    end
    if (cut && closing[1] && !reset_since_frame) begin
      bench_fail($sformatf("received frame of %0d words is closed by reset, but no reset was applied (last word %016h)",
                           count, closing));
      return;
    end

    // A whole frame is matched by the channel and epoch of its first status
    // word. A cut frame is matched by its words, because the closing word
    // need not carry the epoch: first among frames of the closing word's
    // epoch, then among all frames.
    if (!cut) begin
      for (int frame = next_frame; frame < frame_first.size() && found < 0; frame++)
        if (frame_epoch[frame] == int'(key[10:6]) && frame_channel[frame] == int'(key[15:11])) found = frame;
      if (found < 0) begin
        bench_fail($sformatf("received frame of %0d words (status channel %0d, epoch %0d, word %016h) matches no expected frame from %0d on",
                             count, key[15:11], key[10:6], key, next_frame));
        return;
      end
    end else begin
      for (int pass = 0; pass < 2 && found < 0; pass++)
        for (int frame = next_frame; frame < frame_first.size() && found < 0; frame++)
          if ((pass == 1 || frame_epoch[frame] == int'(closing[10:6])) && first_difference(frame) < 0) found = frame;
      if (found < 0) begin
        int frame = next_frame;
        for (int other = frame_first.size() - 1; other >= next_frame; other--)
          if (frame_epoch[other] == int'(closing[10:6])) frame = other;
        if (frame >= frame_first.size() || count - 1 >= frame_length[frame]) begin
          bench_fail($sformatf("received cut frame of %0d words (closing word %016h) matches no expected frame from %0d on",
                               count, closing, next_frame));
        end else begin
          int index = first_difference(frame);
          bench_fail({"stream mismatch in a cut frame, against ", describe(frame, index, expected[frame_first[frame] + index],
                      received[index])});
        end
        return;
      end
    end

    // frames that never came
    for (int frame = next_frame; frame < found; frame++) begin
      if (!key[2] && !reset_since_frame && !frame_marked[frame]) begin
        bench_fail($sformatf("%s is missing, and the next status word (%016h) has lost clear", frame_text(frame), key));
        return;
      end
    end
    if (key[2] && found == next_frame && !reset_since_frame) begin
      bench_fail($sformatf("status word %016h has lost set, but %s follows the previous one", key, frame_text(found)));
      return;
    end
    if (key[2] && !stalls_used && !reset_since_frame) begin
      bench_fail($sformatf("status word %016h has lost set, but the DMA never stalled", key));
      return;
    end
    skipped += found - next_frame;
    if (key[2]) lost_flags++;

    // words
    first = frame_first[found];
    compared = cut ? count - 1 : count;
    if (compared > frame_length[found]) compared = frame_length[found];
    for (int index = 0; index < compared; index++) begin
      logic [63:0] want = expected[first + index];
      logic [63:0] got = received[index];
      logic [63:0] mask = word_mask(index);
      if (index % CHANNEL_WORDS == STATUS_SLOT && index != STATUS_SLOT && got[2]) begin
        bench_fail($sformatf("%s: status word %0d has lost set (%016h)", frame_text(found), index, got));
        return;
      end
      if ((got & mask) !== (want & mask)) begin
        bench_fail({"stream mismatch in ", describe(found, index, expected[first + index], received[index])});
        return;
      end
    end
    if (cut && count - 1 >= frame_length[found]) begin
      bench_fail($sformatf("%s arrived whole and then got a closing word %016h", frame_text(found), closing));
      return;
    end
    if (!cut && count != frame_length[found]) begin
      bench_fail($sformatf("%s arrived with %0d words", frame_text(found), count));
      return;
    end

    // tallies
    if (found > next_frame || cut) begin
      string outcome = "arrived whole";
      string missing = "";
      string cause = "reset";
      if (closing[0]) cause = "overrun";
      if (cut) outcome = $sformatf("cut after %0d words by %s", count - 1, cause);
      if (found > next_frame) missing = $sformatf(", %0d frames before it missing", found - next_frame);
      $display("note: %s %s at %.3f us%s", frame_text(found), outcome, taken_at / 1000.0, missing);
    end
    next_frame = found + 1;
    matched++;
    if (whole_key) begin
      bit upper = 0;
      for (int index = STATUS_SLOT; index < (cut ? count - 1 : count); index += CHANNEL_WORDS)
        if (received[index][13]) upper = 1;
      frame_mode.push_back(received[STATUS_SLOT][5]);
      frame_upper.push_back(upper);
    end
    if (cut) begin
      cut_frames++;
      if (closing[0]) overrun_frames++;
      return;
    end
    reset_since_frame = 0;
    if (count / CHANNEL_WORDS > most_channels) most_channels = count / CHANNEL_WORDS;

    frame_end[found] = taken_at;
    frame_rate_samples[found] = longint'(count / CHANNEL_WORDS) * 16 * epoch_blocks;
  endfunction

  // First word of the received cut frame, less its closing word, that
  // differs from the expected frame, -1 if none; lost bits are left out.
  function int first_difference(int frame);
    if (received.size() - 1 >= frame_length[frame]) return 0;
    for (int index = 0; index < received.size() - 1; index++) begin
      logic [63:0] mask = word_mask(index);
      if ((received[index] & mask) !== (expected[frame_first[frame] + index] & mask)) return index;
    end
    return -1;
  endfunction

  // Bits of word 'index' of a frame that are compared. The lost bit of a
  // status word is judged on its own.
  function logic [63:0] word_mask(int index);
    if (index % CHANNEL_WORDS == STATUS_SLOT) return status_only ? 64'h0000_0000_0000_FFF3 : ~64'h4;
    return status_only ? 64'h0 : ~64'h0;
  endfunction

  // Channel-samples correlated per microsecond. For each pair of consecutive
  // expected frames from first_frame to last_frame (the case's
  // figure_first_frame and figure_last_frame, else all frames) that both
  // arrived whole, the later frame's channel-samples (its channels x 16 x
  // epoch_blocks) are divided by the time between the two frames' tlast beats.
  // The figure is the smallest of these rates, the slowest epoch. The mean
  // would overstate it, because the last frame of a run is packed after the
  // samples stop, without dumps competing for the accumulators, and comes early.
  function real channel_msps(int first_frame, int last_frame);
    real slowest = -1.0;
    if (first_frame < 0 || last_frame <= first_frame) begin
      first_frame = 0;
      last_frame = frame_end.size() - 1;
    end
    if (last_frame >= frame_end.size()) return -1.0;
    for (int frame = first_frame + 1; frame <= last_frame; frame++) begin
      real rate;
      if (frame_end[frame - 1] < 0 || frame_end[frame] < 0) continue;
      rate = real'(frame_rate_samples[frame]) / ((frame_end[frame] - frame_end[frame - 1]) / 1000.0);
      if (slowest < 0 || rate < slowest) slowest = rate;
    end
    return slowest;
  endfunction

  // FINAL VERDICT
  function string verdict(int min_cut_frames, int min_lost);
    for (int frame = next_frame; frame < frame_first.size(); frame++)
      if (!frame_marked[frame])
        return $sformatf("%s never arrived (%0d of %0d frames matched, %0d words taken)", frame_text(frame), matched,
                         frame_first.size(), words_taken);
    if (cut_frames < min_cut_frames) return $sformatf("%0d cut frames, at least %0d expected", cut_frames, min_cut_frames);
    if (lost_flags < min_lost) return $sformatf("%0d lost flags, at least %0d expected", lost_flags, min_lost);
    return "";
  endfunction

  // MISMATCH REPORT
  function string describe(int frame, int index, logic [63:0] want, logic [63:0] got);
    int    block = index / CHANNEL_WORDS;
    int    slot = index % CHANNEL_WORDS;
    int    channel = int'(expected[frame_first[frame] + block * CHANNEL_WORDS + STATUS_SLOT][15:11]);
    string text;

    text = $sformatf("expected frame %0d (epoch %0d), word %0d = channel %0d ", frame, frame_epoch[frame], index, channel);
    if (slot == STATUS_SLOT) begin
      text = {text, "status:"};
      text = {text, field("offset1", want[63:48], got[63:48])};
      text = {text, field("offset2", want[47:32], got[47:32])};
      text = {text, field("offset3", want[31:16], got[31:16])};
      text = {text, field("channel", 16'(want[15:11]), 16'(got[15:11]))};
      text = {text, field("epoch", 16'(want[10:6]), 16'(got[10:6]))};
      text = {text, field("mode", 16'(want[5]), 16'(got[5]))};
      text = {text, field("saturated", 16'(want[4]), 16'(got[4]))};
      text = {text, field("missing", 16'(want[3]), 16'(got[3]))};
      text = {text, field("reset", 16'(want[1]), 16'(got[1]))};
      text = {text, field("overrun", 16'(want[0]), 16'(got[0]))};
    end else begin
      text = {text, $sformatf("correlation word %0d:", slot)};
      for (int half = 0; half < 2; half++) begin
        int          entry = 2 * slot + half;
        logic [31:0] want_entry = half ? want[31:0] : want[63:32];
        logic [31:0] got_entry = half ? got[31:0] : got[63:32];
        if (want_entry !== got_entry)
          text = {text, $sformatf(" antenna %0d tap %0d I %0d/%0d Q %0d/%0d;", entry / TAPS, entry % TAPS,
                                  $signed(want_entry[31:16]), $signed(got_entry[31:16]),
                                  $signed(want_entry[15:0]), $signed(got_entry[15:0]))};
      end
    end
    return {text, $sformatf(" (expected/received %016h/%016h)", want, got)};
  endfunction

  function string field(string name, logic [15:0] want, logic [15:0] got);
    if (want === got) return "";
    return $sformatf(" %s %0d/%0d;", name, want, got);
  endfunction

endclass
