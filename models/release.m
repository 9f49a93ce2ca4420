const
  PORTS       : 3;
  GROUPS      : 2;
  ENTRIES     : 2;                -- skew-buffer capacity in entries
  HOLD_MAX    : 1;                -- largest hold count of an entry
  COMMAND_GAP : 2;                -- fewest edges from one core-side command to the next

  -- Flag read for each port: 0 ne2_q after an advance and ne_q otherwise,
  -- 1 ne_q for every port, 2 ne2_q for every port.
  FLAG_RULE   : 0;

type
  port_t   : 0..PORTS-1;
  group_t  : 0..GROUPS-1;
  hold_t   : 0..HOLD_MAX;
  cycles_t : 0..ENTRIES*(HOLD_MAX+1);
  write_t  : 0..HOLD_MAX+1;       -- 0 no write, h + 1 an entry with hold h

var
  -- CORE CONFIGURATION
  group      : array [port_t] of group_t;
  run        : array [group_t] of boolean;
  since      : 0..COMMAND_GAP;   -- edges since the last command, saturating

  -- SKEW BUFFERS
  hold       : array [port_t] of array [0..ENTRIES-1] of hold_t;
  entries    : array [port_t] of 0..ENTRIES;
  ne_q       : array [port_t] of boolean;
  ne2_q      : array [port_t] of boolean;

  -- RELEASE AND OUTPUT
  advance_q  : array [port_t] of boolean;
  valid      : array [port_t] of boolean;   -- replay_valid from the output register
  decided_ready : array [port_t] of boolean;  -- ready_q that advance_q was decided on

function cycles(p : port_t) : cycles_t;
var
  total : cycles_t;
begin
  total := 0;
  for i : 0..ENTRIES-1 do
    if i < entries[p] then
      total := total + hold[p][i] + 1;
    end;
  end;
  return total;
end;

startstate "reset"
begin
  group[0] := 0;
  group[1] := 0;
  group[2] := 1;
  for g : group_t do
    run[g] := false;
  end;
  since := COMMAND_GAP;
  for p : port_t do
    undefine hold[p];
    entries[p] := 0;
    ne_q[p] := false;
    ne2_q[p] := false;
    advance_q[p] := false;
    valid[p] := false;
    undefine decided_ready[p];
  end;
end;

-- One rule firing is one core_clk edge. ready0 to ready2 are the values of
-- ready_q that the release reads at this edge (replay_ready of the cycle
-- before), and write0 to write2 the decompressor writes. Drawing ready_q
-- here rather than one edge earlier gives the same runs, because nothing
-- else reads it, and keeps the lane inputs out of the state.
ruleset ready0 : boolean; ready1 : boolean; ready2 : boolean;
        write0 : write_t; write1 : write_t; write2 : write_t do
rule "core_clk"
  (write0 = 0 | entries[0] < ENTRIES)
  & (write1 = 0 | entries[1] < ENTRIES)
  & (write2 = 0 | entries[2] < ENTRIES)
==>
var
  ready_q  : array [port_t] of boolean;
  held     : array [port_t] of cycles_t;
  flag     : array [port_t] of boolean;
  decision : array [port_t] of boolean;
  movable  : boolean;
  write    : write_t;
begin
  ready_q[0] := ready0;
  ready_q[1] := ready1;
  ready_q[2] := ready2;

  -- RELEASE DECISION
  for p : port_t do
    held[p] := cycles(p);
    if FLAG_RULE = 2 | (FLAG_RULE = 0 & advance_q[p]) then
      flag[p] := ne2_q[p];
    else
      flag[p] := ne_q[p];
    end;
  end;
  for p : port_t do
    decision[p] := run[group[p]];
    movable := run[group[p]];
    for q : port_t do
      if group[q] = group[p] then
        decision[p] := decision[p] & ready_q[q] & flag[q];
        movable := movable & ready_q[q] & held[q] >= (advance_q[q] ? 2 : 1);
      end;
    end;
    assert !movable | decision[p]
      "running group with ready lanes and vectors does not advance";
  end;

  -- SKEW BUFFERS AND OUTPUT REGISTER
  for p : port_t do
    if advance_q[p] then
      assert entries[p] > 0 "advance from an empty skew buffer";
      assert decided_ready[p] "replay_valid without replay_ready three cycles earlier";
      if hold[p][0] > 0 then
        hold[p][0] := hold[p][0] - 1;
      else
        for i : 0..ENTRIES-1 do
          if i + 1 < entries[p] then
            hold[p][i] := hold[p][i + 1];
          else
            undefine hold[p][i];
          end;
        end;
        entries[p] := entries[p] - 1;
      end;
      held[p] := held[p] - 1;
    end;
    valid[p] := advance_q[p];

    write := (p = 0 ? write0 : (p = 1 ? write1 : write2));
    if write != 0 then
      assert entries[p] < ENTRIES "write into a full skew buffer";
      hold[p][entries[p]] := write - 1;
      entries[p] := entries[p] + 1;
      held[p] := held[p] + write;
    end;
    ne_q[p] := held[p] >= 1;
    ne2_q[p] := held[p] >= 2;
  end;

  -- READY PIPELINE
  for p : port_t do
    advance_q[p] := decision[p];
    undefine decided_ready[p];
    if decision[p] then
      decided_ready[p] := ready_q[p];
    end;
  end;
  if since < COMMAND_GAP then
    since := since + 1;
  end;
end;
end;

-- CORE-SIDE COMMANDS
-- A command takes effect at the edge just taken, so the release reads its
-- registers from the next decision on. mask and value are the written
-- register fields.

ruleset mask : 1..3 do
  rule "START"
    since = COMMAND_GAP
  ==>
  begin
    since := 0;
    for g : group_t do
      if (mask >> g) % 2 = 1 then
        run[g] := true;
      end;
    end;
  end;

  rule "STOP"
    since = COMMAND_GAP
  ==>
  begin
    since := 0;
    for g : group_t do
      if (mask >> g) % 2 = 1 then
        run[g] := false;
      end;
    end;
  end;
end;

-- With two groups, every change of a port's group involves both of them.
ruleset value : 0..7 do
  rule "GROUP"
    since = COMMAND_GAP
    & !run[0] & !run[1]
    & exists p : port_t do group[p] != (value >> p) % 2 end
  ==>
  begin
    since := 0;
    for p : port_t do
      group[p] := (value >> p) % 2;
    end;
  end;
end;

ruleset p : port_t do
  rule "RING_START"
    since = COMMAND_GAP
    & !run[group[p]]
  ==>
  begin
    since := 0;
    entries[p] := 0;
    undefine hold[p];
    ne_q[p] := false;
    ne2_q[p] := false;
  end;
end;

-- ALIGNMENT
invariant "ports of a group advance together"
  forall p : port_t do forall q : port_t do
    group[p] != group[q] | (valid[p] = valid[q] & advance_q[p] = advance_q[q])
  end end;
