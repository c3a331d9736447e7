-- Taurage-ICC bank update pipeline

const
  NODES: 3;
  WAYS: 2;
  ENTRIES: 2;
  WAIT_MAX: 1;
  VALUE_MAX: 2;
  IN_FLIGHT: 3;
  SIDE_DEPTH: 2;

  -- variants: each false value is seen to fail once
  LINE_COUNTS_DIRTY: true;
  WB_BYPASS: true;
  CLAIM_CHECK: true;
  TAG_FORWARD: true;
  SIDE_TAKES_YOUNGER: true;
  ENTRY_HELD_TO_COMPARE: true;

type
  Node: 0..NODES-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Value: 0..VALUE_MAX;

  Tag: record
    valid: boolean;
    dirty: boolean;
    pending: boolean;
    node: Node;
  end;

  Tags: array [Way] of Tag;

  Request: record
    node: Node;
    write: boolean;
    expect: Value;
  end;

  Source: enum { FROM_SRAM, FROM_LINE, FROM_WB, FROM_AHEAD };

  Stage: record
    valid: boolean;
    replay: boolean;
    source_entry: Entry;
    request: Request;
    tags: Tags;
    hit: boolean;
    way: Way;
    source: Source;
    value: Value;
  end;

  EntryState: enum { E_FREE, E_SEND, E_FILL, E_INSTALL, E_REPLAY };

  FillEntry: record
    state: EntryState;
    node: Node;
    way: Way;
    victim: Node;
    buffer: Value;
    count: 0..WAIT_MAX;
    waiting: array [0..WAIT_MAX-1] of Request;
  end;

  Holder: record
    valid: boolean;
    node: Node;
    way: Way;
    value: Value;
  end;

var
  tags: Tags;
  data: array [Way] of Value;
  entries: array [Entry] of FillEntry;
  order: array [Entry] of Entry;
  order_count: 0..ENTRIES;
  fifo_full: boolean;
  fifo: Request;
  side_count: 0..SIDE_DEPTH;
  side: array [0..SIDE_DEPTH-1] of Request;
  tag_stage: Stage;
  compare_stage: Stage;
  read_stage: Stage;
  merge_stage: Stage;
  line: Holder;
  writeback: Holder;
  dram: array [Node] of Value;
  reference: array [Node] of Value;
  in_flight: 0..IN_FLIGHT;

-- tags seen at compare

function CompareTags(): Tags;
begin
  if TAG_FORWARD then
    return tags;
  endif;
  return compare_stage.tags;
end;

function Claimed(w: Way): boolean;
begin
  return exists e: Entry do entries[e].state != E_FREE & entries[e].way = w end;
end;

function EntryOf(n: Node): 0..ENTRIES;
begin
  for e: Entry do
    if entries[e].state != E_FREE & entries[e].node = n then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: Entry do
    if entries[e].state = E_FREE then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function InUse(w: Way): boolean;
begin
  return (read_stage.valid & read_stage.hit & read_stage.way = w) |
         (merge_stage.valid & merge_stage.hit & merge_stage.way = w);
end;

function Eligible(t: Tags; w: Way): boolean;
begin
  return !t[w].pending & (!CLAIM_CHECK | !Claimed(w)) & !InUse(w);
end;

function HitWay(t: Tags; n: Node): 0..WAYS;
begin
  for w: Way do
    if t[w].valid & !t[w].pending & t[w].node = n then
      return w;
    endif;
  end;
  return WAYS;
end;

-- side register keeps arrival order

procedure ToSide(r: Request);
begin
  assert side_count < SIDE_DEPTH "blocked request finds the side register full";
  side[side_count] := r;
  side_count := side_count + 1;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

-- newest copy of a node for a read at the data stage

function Newest(n: Node; w: Way; var source: Source): Value;
begin
  if merge_stage.valid & merge_stage.hit & merge_stage.request.node = n then
    source := FROM_AHEAD;
    return 0;
  endif;
  if line.valid & line.node = n then
    source := FROM_LINE;
    return line.value;
  endif;
  if WB_BYPASS & writeback.valid & writeback.node = n then
    source := FROM_WB;
    return writeback.value;
  endif;
  source := FROM_SRAM;
  return data[w];
end;

-- one clock edge; request and walk events are the inputs

ruleset input: 0..NODES*2; walk: 0..2; pick: Way do
  rule "clock"
    (input = NODES*2 | (!fifo_full & in_flight < IN_FLIGHT &
      (input % 2 = 0 | reference[input / 2] < VALUE_MAX))) &
    (walk = 0 | (order_count > 0 &
      ((walk = 1 & entries[order[0]].state = E_SEND) |
       (walk = 2 & entries[order[0]].state = E_FILL))))
  ==>
  var old_tags: Tags;
  var stall: boolean;
  var sram_busy: boolean;
  var r: Request;
  var s: Source;
  var v: Value;
  var e: 0..ENTRIES;
  var w: 0..WAYS;
  var victim_dirty: boolean;
  var chosen: boolean;
  var n: 0..WAYS;
  var seen: Tags;
  var blocked: boolean;
  begin
    blocked := false;
    old_tags := tags;
    stall := false;
    sram_busy := false;

    -- merge into the line register
    if merge_stage.valid & merge_stage.hit then
      r := merge_stage.request;
      if merge_stage.source = FROM_AHEAD then
        assert line.valid & line.node = r.node "forwarded node left the line register";
        v := line.value;
      else
        v := merge_stage.value;
      endif;
      if r.write then
        v := v + 1;
      endif;
      if line.valid & line.node != r.node & writeback.valid then
        stall := true;
      else
        assert v = r.expect "response counter is not the reference counter";
        if line.valid & line.node != r.node then
          writeback := line;
        endif;
        line.valid := true;
        line.node := r.node;
        line.way := merge_stage.way;
        line.value := v;
        in_flight := in_flight - 1;
      endif;
    endif;

    if !stall then

      -- data read, bypass select, victim read
      if read_stage.valid & read_stage.hit then
        read_stage.value := Newest(read_stage.request.node, read_stage.way, read_stage.source);
        sram_busy := true;
      endif;

      -- shift the pipeline
      undefine merge_stage;
      merge_stage := read_stage;
      ClearStage(read_stage);

      -- tag compare
      if compare_stage.valid then
        r := compare_stage.request;
        e := EntryOf(r.node);
        w := HitWay(CompareTags(), r.node);
        if compare_stage.replay then
          alias own: entries[compare_stage.source_entry] do
            if own.state = E_REPLAY & own.count = 0 then
              undefine own;
              own.state := E_FREE;
              own.count := 0;
            endif;
          end;
          e := ENTRIES;
        endif;
        if e < ENTRIES then
          if entries[e].count < WAIT_MAX then
            entries[e].waiting[entries[e].count] := r;
            entries[e].count := entries[e].count + 1;
          else
            ToSide(r);
            blocked := true;
          endif;
        elsif w < WAYS then
          read_stage := compare_stage;
          undefine read_stage.tags;
          read_stage.hit := true;
          read_stage.way := w;
        else
          e := FreeEntry();
          chosen := false;
          if e < ENTRIES then
            n := 0;
            for x: Way do
              if Eligible(compare_stage.tags, x) then
                n := n + 1;
              endif;
            end;
            for x: Way do
              if !chosen & Eligible(compare_stage.tags, x) & (x = pick | n = 1) then
                chosen := true;
                w := x;
              endif;
            end;
          endif;
          if chosen then
            assert !tags[w].pending "way allocated twice";
            seen := CompareTags();
            victim_dirty := seen[w].valid & seen[w].dirty;
            if LINE_COUNTS_DIRTY & seen[w].valid then
              victim_dirty := victim_dirty |
                (line.valid & line.way = w) | (writeback.valid & writeback.way = w);
            endif;
            alias entry: entries[e] do
              entry.node := r.node;
              entry.way := w;
              entry.count := 1;
              entry.waiting[0] := r;
              if victim_dirty then
                entry.state := E_SEND;
                entry.victim := tags[w].node;
                entry.buffer := Newest(tags[w].node, w, s);
                assert s != FROM_AHEAD "victim in use";
                if line.valid & line.way = w then
                  line.valid := false;
                  undefine line.node;
                  undefine line.way;
                  undefine line.value;
                endif;
                if writeback.valid & writeback.way = w then
                  writeback.valid := false;
                  undefine writeback.node;
                  undefine writeback.way;
                  undefine writeback.value;
                endif;
                sram_busy := true;
              else
                entry.state := E_FILL;
              endif;
            end;
            order[order_count] := e;
            order_count := order_count + 1;
            tags[w].valid := false;
            tags[w].dirty := false;
            tags[w].pending := true;
          else
            ToSide(r);
            blocked := true;
          endif;
        endif;
        ClearStage(compare_stage);
      endif;

      -- a younger request follows a blocked one into the side register
      if SIDE_TAKES_YOUNGER & blocked & tag_stage.valid & isundefined(tag_stage.source_entry) then
        ToSide(tag_stage.request);
        ClearStage(tag_stage);
      endif;

      -- tag read
      if tag_stage.valid then
        compare_stage := tag_stage;
        compare_stage.tags := old_tags;
      endif;
      ClearStage(tag_stage);

      -- pick the next request: replay, then side register, then FIFO
      for x: Entry do
        if !tag_stage.valid & entries[x].state = E_REPLAY & entries[x].count > 0 then
          tag_stage.valid := true;
          tag_stage.replay := ENTRY_HELD_TO_COMPARE;
          tag_stage.source_entry := x;
          tag_stage.request := entries[x].waiting[0];
          for i: 0..WAIT_MAX-1 do
            if i + 1 < WAIT_MAX then
              entries[x].waiting[i] := entries[x].waiting[i+1];
            endif;
          end;
          entries[x].count := entries[x].count - 1;
          undefine entries[x].waiting[entries[x].count];
          if entries[x].count = 0 & !ENTRY_HELD_TO_COMPARE then
            undefine entries[x];
            entries[x].state := E_FREE;
            entries[x].count := 0;
          endif;
        endif;
      end;
      if !tag_stage.valid & side_count > 0 then
        tag_stage.valid := true;
        tag_stage.replay := false;
        undefine tag_stage.source_entry;
        tag_stage.request := side[0];
        for i := 0 to SIDE_DEPTH-2 do
          side[i] := side[i+1];
        end;
        side_count := side_count - 1;
        undefine side[side_count];
      elsif !tag_stage.valid & fifo_full & side_count = 0 then
        tag_stage.valid := true;
        tag_stage.replay := false;
        tag_stage.request := fifo;
        fifo_full := false;
        undefine fifo;
      endif;
    endif;

    -- free SRAM cycle: write-back register first, then an install
    if !sram_busy & writeback.valid then
      assert tags[writeback.way].valid & tags[writeback.way].node = writeback.node
        "write-back lands on a way that holds another node";
      data[writeback.way] := writeback.value;
      tags[writeback.way].dirty := true;
      writeback.valid := false;
      undefine writeback.node;
      undefine writeback.way;
      undefine writeback.value;
    elsif !sram_busy then
      for x: Entry do
        if entries[x].state = E_INSTALL & !sram_busy then
          sram_busy := true;
          alias way: tags[entries[x].way] do
            assert way.pending "install on a way that is not pending";
            way.valid := true;
            way.dirty := false;
            way.pending := false;
            way.node := entries[x].node;
          end;
          data[entries[x].way] := entries[x].buffer;
          undefine entries[x].buffer;
          entries[x].state := E_REPLAY;
        endif;
      end;
    endif;

    -- walk tracker: SEND_ENTRY streams the victim out, a fill lands in the entry
    if walk = 1 then
      alias entry: entries[order[0]] do
        dram[entry.victim] := entry.buffer;
        undefine entry.victim;
        undefine entry.buffer;
        entry.state := E_FILL;
      end;
    elsif walk = 2 then
      alias entry: entries[order[0]] do
        assert isundefined(entry.buffer) "fill lands on a full entry buffer";
        entry.buffer := dram[entry.node];
        entry.state := E_INSTALL;
      end;
      if order_count > 1 then
        order[0] := order[1];
      endif;
      order_count := order_count - 1;
      undefine order[order_count];
    endif;

    -- counter request into the FIFO
    if input < NODES*2 then
      r.node := input / 2;
      r.write := input % 2 = 1;
      if r.write then
        reference[r.node] := reference[r.node] + 1;
      endif;
      r.expect := reference[r.node];
      fifo := r;
      fifo_full := true;
      in_flight := in_flight + 1;
    endif;
  end;
endruleset;

startstate
begin
  for w: Way do
    tags[w].valid := false;
    tags[w].dirty := false;
    tags[w].pending := false;
    undefine tags[w].node;
    undefine data[w];
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].state := E_FREE;
    entries[e].count := 0;
  end;
  undefine order;
  order_count := 0;
  fifo_full := false;
  undefine fifo;
  side_count := 0;
  undefine side;
  ClearStage(tag_stage);
  ClearStage(compare_stage);
  ClearStage(read_stage);
  ClearStage(merge_stage);
  undefine line;
  line.valid := false;
  undefine writeback;
  writeback.valid := false;
  for n: Node do
    dram[n] := 0;
    reference[n] := 0;
  end;
  in_flight := 0;
end;

-- properties

function Copies(n: Node): 0..WAYS+ENTRIES;
var c: 0..WAYS+ENTRIES;
begin
  c := 0;
  for w: Way do
    if tags[w].valid & tags[w].node = n then
      c := c + 1;
    endif;
  end;
  for e: Entry do
    if entries[e].state != E_FREE & entries[e].state != E_REPLAY & entries[e].node = n then
      c := c + 1;
    endif;
  end;
  return c;
end;

invariant "a node has at most one way or entry"
  forall n: Node do Copies(n) <= 1 end;

invariant "the line register's way holds its node"
  line.valid -> (tags[line.way].valid & tags[line.way].node = line.node);

invariant "the write-back register's way holds its node"
  writeback.valid -> (tags[writeback.way].valid & tags[writeback.way].node = writeback.node);

cover "five-miss case: every entry busy and a miss in the side register"
  side_count > 0 & forall e: Entry do entries[e].state != E_FREE end;

cover "fill lands in an entry whose victim has just left"
  exists e: Entry do entries[e].state = E_INSTALL end & order_count > 0;

cover "write-back register is a bypass source"
  read_stage.valid & writeback.valid & read_stage.request.node = writeback.node;

cover "two misses in one set back to back"
  forall e: Entry do entries[e].state != E_FREE end & read_stage.valid = false;
