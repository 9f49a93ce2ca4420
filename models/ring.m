const
  PORTS        : 2;
  WORDS        : 4;                 -- ring words per port
  BANKS        : 4;                 -- two bank pairs
  FIFO_DEPTH   : 3;
  STAGES       : 1;                 -- read stages between grant and return buffer
  RETURN_DEPTH : 2;                 -- STAGES + 2 would give one word a cycle
  STOP_CYCLES  : STAGES + 2;        -- 8 in the design
  READ_WAIT    : 2;                 -- longest wait of a request in R0
  FILL_WAIT    : 2;                 -- longest wait of a writable oldest beat
  HELD_TAKES   : 3;                 -- words taken by a full port before its hold ends

  -- Set to true to count a word as free when its request enters R0.
  FREE_AT_REQUEST : false;

type
  port_t  : 0..PORTS-1;
  word_t  : 0..WORDS-1;
  ptr_t   : 0..2*WORDS-1;           -- word index and wrap bit
  beat_t  : 0..WORDS-1;             -- beat number modulo the ring
  bank_t  : 0..BANKS-1;
  count_t : 0..RETURN_DEPTH;
  stage_t : 1..STAGES;

  beat_entry_t : record
    port : port_t;
    beat : beat_t;
  end;

  stage_entry_t : record
    valid : boolean;
    data  : ptr_t;
  end;

var
  -- FILL WRITER
  in_valid   : boolean;
  in_beat    : beat_entry_t;
  fifo       : array [0..FIFO_DEPTH-1] of beat_entry_t;
  fifo_count : 0..FIFO_DEPTH;
  fill_ready : boolean;
  next_beat  : array [port_t] of beat_t;   -- trace DMA side

  -- RINGS
  ring_data  : array [port_t] of array [word_t] of ptr_t;
  ring_full  : array [port_t] of array [word_t] of boolean;  -- written, read not granted
  wptr       : array [port_t] of ptr_t;
  rptr       : array [port_t] of ptr_t;
  fptr       : array [port_t] of ptr_t;

  -- FETCH UNITS
  r0_valid   : array [port_t] of boolean;
  r0_addr    : array [port_t] of ptr_t;
  stage      : array [port_t] of array [stage_t] of stage_entry_t;
  buffered   : array [port_t] of count_t;  -- words in the return buffer
  allocated  : array [port_t] of count_t;
  stop       : array [port_t] of 0..STOP_CYCLES;
  next_word  : array [port_t] of ptr_t;    -- next word expected in the return buffer

  -- BANK ARBITERS
  round_robin : array [bank_t] of port_t;

  -- WAIT COUNTERS
  read_wait  : array [port_t] of 0..READ_WAIT;
  fill_wait  : 0..FILL_WAIT;
  held_takes : 0..HELD_TAKES;

function bank_of(p : port_t; w : ptr_t) : bank_t;
begin
  return ((w % WORDS) + 2 * p) % BANKS;
end;

function free_words(p : port_t) : 0..WORDS;
begin
  return WORDS - (wptr[p] + 2 * WORDS - fptr[p]) % (2 * WORDS);
end;

function bump(w : ptr_t; n : 0..2) : ptr_t;
begin
  return (w + n) % (2 * WORDS);
end;

function taking(takes : 0..3; p : port_t) : boolean;
begin
  return (takes >> p) % 2 = 1;
end;

procedure write_beat(b : beat_entry_t; w : ptr_t);
begin
  assert !ring_full[b.port][w % WORDS] & !ring_full[b.port][(w + 1) % WORDS]
    "fill overwrites a word whose read is not granted";
  ring_full[b.port][w % WORDS] := true;
  ring_full[b.port][(w + 1) % WORDS] := true;
  ring_data[b.port][w % WORDS] := 2 * b.beat;
  ring_data[b.port][(w + 1) % WORDS] := 2 * b.beat + 1;
  wptr[b.port] := bump(w, 2);
end;

procedure clear_port(p : port_t; start : ptr_t);
begin
  wptr[p] := start;
  rptr[p] := start;
  fptr[p] := start;
  r0_valid[p] := false;
  undefine r0_addr[p];
  read_wait[p] := 0;
  buffered[p] := 0;
  allocated[p] := 0;
  next_word[p] := start;
  next_beat[p] := start / 2;
  for w : word_t do
    ring_full[p][w] := false;
  end;
  undefine ring_data[p];
end;

startstate "reset"
begin
  in_valid := false;
  undefine in_beat;
  undefine fifo;
  fifo_count := 0;
  fill_ready := true;
  fill_wait := 0;
  held_takes := 0;
  for p : port_t do
    clear_port(p, 0);
    stop[p] := 0;
    for s : stage_t do
      stage[p][s].valid := false;
      undefine stage[p][s].data;
    end;
  end;
  for b : bank_t do
    round_robin[b] := 0;
  end;
end;

-- One rule firing is one core_clk edge. The trace DMA offers a beat for
-- port send (none when send = PORTS), each decompressor takes its head word
-- when its bit in takes is set, and software restarts port restart (none
-- when restart = PORTS) at ring word 2 * start. A restart edge carries no
-- fill transfer and no take, which keeps the rule count down and loses no
-- ordering, since either can move to the next edge.
ruleset send : 0..PORTS; takes : 0..3; restart : 0..PORTS; start : 0..1 do
rule "core_clk"
  (send = PORTS | fill_ready)
  & (restart = PORTS | (stop[restart] = 0 & send = PORTS & takes = 0))
  & (restart != PORTS | start = 0)
  & forall p : port_t do !taking(takes, p) | buffered[p] > 0 end
==>
var
  offer0, offer1 : boolean;
  beat0, beat1   : beat_entry_t;
  addr0, addr1   : ptr_t;
  bank0, bank1   : bank_t;
  holder         : port_t;
  held           : boolean;
  reading        : array [port_t] of boolean;
  read_bank      : array [port_t] of bank_t;
  priority       : boolean;
  write0, write1 : boolean;
  granted        : array [port_t] of boolean;
  seen_wptr      : array [port_t] of ptr_t;
  landing        : boolean;
  landing_data   : ptr_t;
  written        : 0..2;
  kept           : 0..FIFO_DEPTH;
  occupancy      : 0..FIFO_DEPTH+1;
begin
  -- READ REQUESTS
  for p : port_t do
    reading[p] := r0_valid[p];
    undefine read_bank[p];
    if reading[p] then
      read_bank[p] := bank_of(p, r0_addr[p]);
    end;
    seen_wptr[p] := wptr[p];
  end;

  -- FILL OFFERS
  -- A bank pair is named by its even bank.
  offer0 := false;
  offer1 := false;
  held := false;
  undefine holder;
  if fifo_count >= 1 & fifo[0].port != restart then
    beat0 := fifo[0];
    addr0 := wptr[beat0.port];
    bank0 := bank_of(beat0.port, addr0) / 2 * 2;
    offer0 := free_words(beat0.port) >= 2;
    held := !offer0;
    holder := beat0.port;
    if offer0 & fifo_count >= 2 & fifo[1].port != restart then
      beat1 := fifo[1];
      if beat1.port = beat0.port then
        addr1 := bump(addr0, 2);
        offer1 := free_words(beat1.port) >= 4;
      else
        addr1 := wptr[beat1.port];
        offer1 := free_words(beat1.port) >= 2;
      end;
      bank1 := bank_of(beat1.port, addr1) / 2 * 2;
      offer1 := offer1 & bank1 != bank0;
    end;
  end;

  -- FILL GRANT
  -- The oldest beat takes its pair from the reads while two or more beats
  -- wait, and the second beat is written only beside it.
  priority := offer0 & fifo_count >= 2;
  write0 := offer0;
  write1 := offer1;
  for p : port_t do
    if reading[p] then
      if offer0 & read_bank[p] / 2 * 2 = bank0 then
        write0 := write0 & priority;
      end;
      if offer1 & read_bank[p] / 2 * 2 = bank1 then
        write1 := false;
      end;
    end;
  end;
  write1 := write1 & write0;
  if priority then
    cover "oldest beat takes a pair from a read"
      (reading[0] & read_bank[0] / 2 * 2 = bank0)
      | (reading[1] & read_bank[1] / 2 * 2 = bank0);
  end;

  -- READ GRANT
  for p : port_t do
    granted[p] := reading[p] & !(write0 & read_bank[p] / 2 * 2 = bank0);
  end;
  if granted[0] & granted[1] & read_bank[0] = read_bank[1] then
    cover "both ports request one bank" true;
    granted[1 - round_robin[read_bank[0]]] := false;
  end;

  -- BANK ACCESS
  if write0 then
    write_beat(beat0, addr0);
  end;
  if write1 then
    cover "two beats written in one cycle" true;
    write_beat(beat1, addr1);
  end;

  -- FETCH UNITS
  for p : port_t do
    -- Read stages
    landing := stage[p][STAGES].valid;
    undefine landing_data;
    if landing then
      landing_data := stage[p][STAGES].data;
    end;
    for s : stage_t do
      if s < STAGES then
        stage[p][STAGES + 1 - s].valid := stage[p][STAGES - s].valid;
        undefine stage[p][STAGES + 1 - s].data;
        if stage[p][STAGES - s].valid then
          stage[p][STAGES + 1 - s].data := stage[p][STAGES - s].data;
        end;
      end;
    end;
    stage[p][1].valid := granted[p];
    undefine stage[p][1].data;
    if granted[p] then
      round_robin[read_bank[p]] := 1 - p;
      assert ring_full[p][r0_addr[p] % WORDS] "read of a word not written";
      stage[p][1].data := ring_data[p][r0_addr[p] % WORDS];
      ring_full[p][r0_addr[p] % WORDS] := false;
      undefine ring_data[p][r0_addr[p] % WORDS];
      if !FREE_AT_REQUEST then
        fptr[p] := bump(fptr[p], 1);
      end;
      if held & holder = p then
        cover "full ring frees a word" true;
      end;
      if held & holder != p then
        cover "oldest beat held by a full ring while the other port reads" true;
      end;
    end;

    -- Return buffer
    if taking(takes, p) then
      buffered[p] := buffered[p] - 1;
      allocated[p] := allocated[p] - 1;
    end;
    if landing & stop[p] = 0 then
      assert buffered[p] < RETURN_DEPTH "return buffer overflow";
      assert landing_data = next_word[p] "words out of order or repeated";
      next_word[p] := bump(next_word[p], 1);
      buffered[p] := buffered[p] + 1;
    end;

    -- Request register
    if reading[p] & !granted[p] then
      assert read_wait[p] < READ_WAIT "read starved in R0";
      read_wait[p] := read_wait[p] + 1;
    else
      read_wait[p] := 0;
      r0_valid[p] := false;
      undefine r0_addr[p];
      if stop[p] = 0 & rptr[p] != seen_wptr[p] & allocated[p] < RETURN_DEPTH then
        r0_valid[p] := true;
        r0_addr[p] := rptr[p];
        rptr[p] := bump(rptr[p], 1);
        allocated[p] := allocated[p] + 1;
        if FREE_AT_REQUEST then
          fptr[p] := bump(fptr[p], 1);
        end;
      end;
    end;
    if stop[p] > 0 then
      stop[p] := stop[p] - 1;
    end;
  end;

  -- HOLD AND WAIT BOUNDS
  if offer0 & !write0 then
    assert fill_wait < FILL_WAIT "oldest beat starved";
    fill_wait := fill_wait + 1;
  else
    fill_wait := 0;
  end;
  if held then
    if taking(takes, holder) then
      assert held_takes < HELD_TAKES "full ring does not release the fill";
      held_takes := held_takes + 1;
    end;
  else
    held_takes := 0;
  end;

  -- FILL FIFO
  occupancy := fifo_count + (in_valid ? 1 : 0);
  written := (write0 ? 1 : 0) + (write1 ? 1 : 0);
  if written > 0 then
    for i : 0..FIFO_DEPTH-1 do
      if i + written < fifo_count then
        fifo[i] := fifo[i + written];
      else
        undefine fifo[i];
      end;
    end;
    fifo_count := fifo_count - written;
  end;
  if in_valid & fifo_count < FIFO_DEPTH then
    fifo[fifo_count] := in_beat;
    fifo_count := fifo_count + 1;
    in_valid := false;
    undefine in_beat;
  end;
  if send != PORTS then
    assert !in_valid "fill input register overflow";
    in_valid := true;
    in_beat.port := send;
    in_beat.beat := next_beat[send];
    next_beat[send] := (next_beat[send] + 1) % WORDS;
  end;
  fill_ready := occupancy <= FIFO_DEPTH - 1;

  -- RESTART
  if restart != PORTS then
    clear_port(restart, 2 * start);
    stop[restart] := STOP_CYCLES;
    held_takes := 0;
    if in_valid & in_beat.port = restart then
      in_valid := false;
      undefine in_beat;
    end;
    kept := 0;
    for i : 0..FIFO_DEPTH-1 do
      if i < fifo_count then
        if fifo[i].port != restart then
          fifo[kept] := fifo[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i : 0..FIFO_DEPTH-1 do
      if i >= kept then
        undefine fifo[i];
      end;
    end;
    fifo_count := kept;
  end;
end;
end;
