// Host DMA model

class host_model;

  reference_model model;
  random_source random;

  // Reads taken from the fetch port and not yet fully returned
  typedef struct {
    logic [7:0] tag;
    int unsigned queue;
    logic [15:0] first;
    int unsigned count;
    int unsigned beats;
    int unsigned beats_sent;
    longint ready_cycle;
    int unsigned epoch;
    bit stale;
  } read_record;
  read_record reads [int unsigned];
  int unsigned next_serial;
  bit tag_open [TAGS];
  longint tag_closed_cycle [TAGS];
  int unsigned open_reads;
  int unsigned stale_reads;
  int unsigned peak_open_reads;
  bit tag_seen [TAGS];

  // Timing policy
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned fetch_ready_percent;
  int unsigned beat_valid_percent;
  int unsigned interleave;
  int unsigned bogus_percent;
  bit hold_beats;
  bit hold_second_beats;
  bit stream;
  int unsigned stream_fill;
  int unsigned stream_patience;
  bit streaming;

  // Port state
  bit fetch_ready;
  bit beat_valid;
  logic [7:0] beat_tag;
  logic [255:0] beat_data;
  int unsigned beat_serial;
  bit beat_bogus;

  // Counts
  int unsigned bogus_beats;
  int unsigned stale_beats;
  int unsigned part_filled_beats;
  int unsigned beats_accepted;

  function new(reference_model model, random_source random);
    this.model = model;
    this.random = random;
    next_serial = 0;
    open_reads = 0;
    stale_reads = 0;
    peak_open_reads = 0;
    for (int t = 0; t < TAGS; t++) begin
      tag_open[t] = 0;
      tag_closed_cycle[t] = -1;
      tag_seen[t] = 0;
    end
    latency_min = 1;
    latency_max = 200;
    fetch_ready_percent = 100;
    beat_valid_percent = 100;
    interleave = 4;
    bogus_percent = 0;
    hold_beats = 0;
    hold_second_beats = 0;
    stream = 0;
    stream_fill = 0;
    stream_patience = 32;
    streaming = 0;
    fetch_ready = 0;
    beat_valid = 0;
    beat_tag = 8'h0;
    beat_data = 256'h0;
    beat_serial = 0;
    beat_bogus = 0;
    bogus_beats = 0;
    stale_beats = 0;
    part_filled_beats = 0;
    beats_accepted = 0;
  endfunction

  // Beat b of a read as host memory holds it
  function logic [255:0] read_beat(read_record read, int unsigned beat);
    logic [15:0] index;
    logic [127:0] upper;
    logic [255:0] junk;
    index = read.first + 16'(2 * beat);
    junk = random.wide();
    if (read.count == 1)
      upper = junk[127:0];
    else
      upper = descriptor_value(read.epoch, read.queue, index + 16'd1);
    return {upper, descriptor_value(read.epoch, read.queue, index)};
  endfunction

  // Choose the next beat and fetch readiness for the coming edge
  function void drive(longint cycle);
    int unsigned candidates [$];
    int unsigned ready_beats;
    int unsigned tag;
    int unsigned serial;
    longint oldest_ready;
    oldest_ready = cycle;
    if (!beat_valid && !hold_beats && random.chance(beat_valid_percent)) begin

      // Beat on a tag that is not outstanding; no read transfers while it waits
      if (bogus_percent != 0 && random.chance(bogus_percent)) begin
        for (int attempt = 0; attempt < 8 && !beat_valid; attempt++) begin
          tag = random.below(TAGS);
          if (!tag_open[tag]) begin
            beat_valid = 1;
            beat_bogus = 1;
            beat_tag = 8'(tag);
            beat_data = random.wide();
          end
        end
      end

      // Beat of a read whose latency has passed, among the oldest few
      if (!beat_valid) begin
        ready_beats = 0;
        foreach (reads[key]) begin
          if (reads[key].ready_cycle <= cycle && !(hold_second_beats && reads[key].beats_sent == 1)) begin
            ready_beats += reads[key].beats - reads[key].beats_sent;
            if (reads[key].ready_cycle < oldest_ready)
              oldest_ready = reads[key].ready_cycle;
            if (candidates.size() < interleave)
              candidates.push_back(key);
          end
        end
        if (stream) begin
          if (ready_beats >= stream_fill || (ready_beats > 0 && cycle - oldest_ready > stream_patience))
            streaming = 1;
          if (ready_beats == 0)
            streaming = 0;
        end
        if (candidates.size() > 0 && (!stream || streaming)) begin
          serial = candidates[random.below(candidates.size())];
          beat_valid = 1;
          beat_bogus = 0;
          beat_serial = serial;
          beat_tag = reads[serial].tag;
          beat_data = read_beat(reads[serial], reads[serial].beats_sent);
        end
      end
    end
    fetch_ready = !(beat_valid && beat_bogus) && random.chance(fetch_ready_percent);
  endfunction

  // Fetch request taken at an edge
  function void fetch_accepted(logic [95:0] data, longint cycle);
    read_record read;
    int unsigned queue;
    logic [15:0] first;
    int unsigned count;
    count = data[74:72];
    read.tag = data[71:64];
    if (data[95:75] != 21'h0)
      fail($sformatf("fetch request bits 95:75 are %06h", data[95:75]));
    if (tag_open[read.tag])
      fail($sformatf("tag %0d issued while its read is outstanding", read.tag));
    else if (tag_closed_cycle[read.tag] >= 0 && cycle - tag_closed_cycle[read.tag] < 2)
      fail($sformatf("tag %0d issued again %0d cycle after its last beat", read.tag,
                     cycle - tag_closed_cycle[read.tag]));
    void'(model.fetch(data[63:0], count, cycle, queue, first));
    read.queue = queue;
    read.first = first;
    read.count = (count == 4) ? 4 : (count == 2) ? 2 : 1;
    read.beats = (count == 4) ? 2 : 1;
    read.beats_sent = 0;
    read.ready_cycle = cycle + longint'(random.range(latency_min, latency_max));
    read.epoch = model.epoch;
    read.stale = 0;
    reads[next_serial] = read;
    next_serial++;
    tag_open[read.tag] = 1;
    tag_seen[read.tag] = 1;
    open_reads++;
    if (open_reads > peak_open_reads)
      peak_open_reads = open_reads;
  endfunction

  // Beat taken at an edge
  function void beat_accepted(longint cycle);
    read_record read;
    model.count_beat++;
    model.total_beats++;
    beats_accepted++;
    beat_valid = 0;
    if (beat_bogus) begin
      model.count_bad_tag++;
      bogus_beats++;
      beat_bogus = 0;
      return;
    end
    read = reads[beat_serial];
    read.beats_sent++;
    if (read.stale) begin
      model.count_bad_tag++;
      stale_beats++;
    end
    if (read.count == 1) begin
      part_filled_beats++;
    end
    if (read.beats_sent < read.beats) begin
      reads[beat_serial] = read;
      return;
    end
    tag_open[read.tag] = 0;
    tag_closed_cycle[read.tag] = cycle;
    if (read.stale)
      stale_reads--;
    else
      model.read_done(read.queue);
    reads.delete(beat_serial);
    open_reads--;
  endfunction

  // Core reset: keep the reads for a late return, or drop them with the read channel
  function void core_reset(bit keep);
    if (keep) begin
      foreach (reads[key]) begin
        if (!reads[key].stale) begin
          reads[key].stale = 1;
          stale_reads++;
        end
      end
      return;
    end
    reads.delete();
    open_reads = 0;
    stale_reads = 0;
    for (int t = 0; t < TAGS; t++)
      tag_open[t] = 0;
    beat_valid = 0;
    beat_bogus = 0;
  endfunction

  // Let every held read go out soon
  function void release_all(longint cycle);
    hold_beats = 0;
    foreach (reads[key])
      if (reads[key].ready_cycle > cycle)
        reads[key].ready_cycle = cycle + longint'(random.below(8));
  endfunction

  // Reads whose first beat has not been sent
  function int unsigned reads_without_beat();
    int unsigned total;
    total = 0;
    foreach (reads[key])
      if (reads[key].beats_sent == 0)
        total++;
    return total;
  endfunction

  function void clear_tag_seen();
    for (int t = 0; t < TAGS; t++)
      tag_seen[t] = 0;
  endfunction

  function int unsigned tags_seen();
    int unsigned total;
    total = 0;
    for (int t = 0; t < TAGS; t++)
      total += tag_seen[t];
    return total;
  endfunction

  function int unsigned open_tags();
    int unsigned total;
    total = 0;
    for (int t = 0; t < TAGS; t++)
      total += tag_open[t];
    return total;
  endfunction

endclass
