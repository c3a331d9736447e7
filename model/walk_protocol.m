-- Taurage-ICC walk protocol

const
  BANKS: 2;
  WAYS: 2;
  ENTRIES: 2;
  LEAVES: 6;
  PARENTS: 3;
  LINES: 2;
  MINOR_MAX: 3;
  MINOR_START: 2;
  MAJOR_MAX: 2;
  WRITES: 1;
  CREDITS: 1;
  IN_FLIGHT: 2;
  WAIT_MAX: 1;
  JOB_SLOTS: 6;

  CORRUPT: true;

  -- variants: false is seen to fail, except EVICT_ENDS_AT_RESULT at this size
  REMAC_SKIPS_FAILED: true;
  EVICT_ENDS_AT_RESULT: true;

type
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Leaf: 0..LEAVES-1;
  Parent: 0..PARENTS-1;
  Line: 0..LINES-1;
  Minor: 0..MINOR_MAX;
  Major: 0..MAJOR_MAX;
  NodeId: 0..LEAVES+PARENTS-1;
  Child: 0..PARENTS;

  Counter: record
    major: Major;
    minor: Minor;
  end;

  Node: record
    major: Major;
    minors: array [Line] of Minor;
  end;

  Stored: record
    data: Node;
    sig: Counter;
    bad: boolean;
  end;

  Request: record
    leaf: Leaf;
    line: Line;
    write: boolean;
    expect: Counter;
  end;

  Response: record
    request: Request;
    failed: boolean;
    value: Counter;
    held: boolean;
  end;

  CacheWay: record
    valid: boolean;
    pending: boolean;
    dirty: boolean;
    leaf: Leaf;
    data: Node;
  end;

  EntryState: enum { E_FREE, E_FILL, E_REPLAY };

  FillEntry: record
    state: EntryState;
    leaf: Leaf;
    way: Way;
    victim: boolean;
    victim_leaf: Leaf;
    victim_data: Node;
    had_victim: boolean;
    count: 0..WAIT_MAX;
    waiting: array [0..WAIT_MAX-1] of Request;
  end;

  Command: enum { SEND_ENTRY, SEND_OVERFLOW, REENC_DONE };

  BankState: record
    fifo_count: 0..CREDITS;
    fifo: array [0..CREDITS-1] of Request;
    side_full: boolean;
    side: Request;
    ways: array [Way] of CacheWay;
    entries: array [Entry] of FillEntry;
    overflow_busy: boolean;
    overflow_leaf: Leaf;
    overflow_data: Node;
    out_count: 0..IN_FLIGHT;
    out: array [0..IN_FLIGHT-1] of Response;
    released: 0..IN_FLIGHT;
    in_flight: 0..IN_FLIGHT;
    cmd_valid: boolean;
    cmd: Command;
    cmd_entry: Entry;
    fill_valid: boolean;
    fill_entry: Entry;
    fill_data: Node;
    fill_error: boolean;
  end;

  JobKind: enum { MISS, EVICT, REENC };

  Job: record
    kind: JobKind;
    bank: Bank;
    entry: Entry;
    leaf: Leaf;
  end;

  Phase: enum {
    P_IDLE, P_EVICT_NODE, P_ANCESTORS, P_EVICT_INC, P_EVICT_SIGN,
    P_MISS_FETCH, P_MISS_SEND, P_REENC_NODE, P_REENC_DONE,
    P_REMAC, P_FETCH, P_SIGN
  };

  Purpose: enum { FOR_MISS, FOR_ANCESTOR, FOR_REMAC, FOR_EVICT, FOR_SLOT };

  Tracker: record
    phase: Phase;
    job: Job;
    sent: boolean;
    holding: boolean;
    assembly: Node;
    landing_live: boolean;
    landing: Stored;
    fill_error: boolean;
    fetch_for: Purpose;
    sign_for: Purpose;
    remac_top: boolean;
    remac_cause: Child;
    remac_child: Child;
  end;

  Slot: record
    valid: boolean;
    dirty: boolean;
    node: Parent;
    data: Node;
  end;

  Root: record
    major: Major;
    minors: array [Parent] of Minor;
  end;

var
  banks: array [Bank] of BankState;
  jobs: array [0..JOB_SLOTS-1] of Job;
  job_count: 0..JOB_SLOTS;
  wt: Tracker;
  slot: Slot;
  root: Root;
  dram: array [NodeId] of Stored;
  dram_busy: boolean;
  dram_node: NodeId;
  mac_busy: boolean;
  mac_written: boolean;
  mac_evict: boolean;
  mac_node: NodeId;
  mac_data: Node;
  mac_counter: Counter;
  node_valid: boolean;
  node_leaf: Leaf;
  node_data: Node;
  node_victim: boolean;
  reference: array [Leaf] of Node;
  writes: 0..WRITES;
  corrupted: boolean;
  doomed: array [Leaf] of boolean;

-- counter helpers

function Less(a: Counter; b: Counter): boolean;
begin
  return a.major < b.major | (a.major = b.major & a.minor < b.minor);
end;

function LineCounter(n: Node; line: Line): Counter;
var c: Counter;
begin
  c.major := n.major;
  c.minor := n.minors[line];
  return c;
end;

function RootCounter(p: Parent): Counter;
var c: Counter;
begin
  c.major := root.major;
  c.minor := root.minors[p];
  return c;
end;

function BankOf(l: Leaf): Bank;
begin
  return l % BANKS;
end;

function ParentOf(l: Leaf): Parent;
begin
  return l / LINES;
end;

function LineOf(l: Leaf): Line;
begin
  return l % LINES;
end;

-- job queue

procedure PushJob(k: JobKind; b: Bank; e: Entry; l: Leaf);
begin
  assert job_count < JOB_SLOTS "job FIFO overflow";
  jobs[job_count].kind := k;
  jobs[job_count].bank := b;
  jobs[job_count].entry := e;
  jobs[job_count].leaf := l;
  job_count := job_count + 1;
end;

-- bank response queue

procedure PushResponse(b: Bank; r: Request; err: boolean; v: Counter; held: boolean);
var n: 0..IN_FLIGHT;
begin
  n := banks[b].out_count;
  assert n < IN_FLIGHT "response queue overflow";
  banks[b].out[n].request := r;
  banks[b].out[n].failed := err;
  if !err then
    banks[b].out[n].value := v;
  endif;
  banks[b].out[n].held := held;
  banks[b].out_count := n + 1;
end;

-- check whether an access on a way can go now

function CanAccess(b: Bank; w: Way; r: Request): boolean;
begin
  if r.write & banks[b].ways[w].data.minors[r.line] = MINOR_MAX then
    return !banks[b].overflow_busy & job_count < JOB_SLOTS;
  endif;
  return true;
end;

-- read or update a counter in a way

procedure Access(b: Bank; w: Way; r: Request);
var held: boolean;
begin
  held := false;
  alias way: banks[b].ways[w] do
    if r.write then
      if way.data.minors[r.line] = MINOR_MAX then
        banks[b].overflow_busy := true;
        banks[b].overflow_leaf := r.leaf;
        banks[b].overflow_data := way.data;
        PushJob(REENC, b, 0, r.leaf);
        way.data.major := way.data.major + 1;
        for i: Line do
          way.data.minors[i] := 0;
        end;
        held := true;
      else
        way.data.minors[r.line] := way.data.minors[r.line] + 1;
      endif;
      way.dirty := true;
    endif;
    PushResponse(b, r, false, LineCounter(way.data, r.line), held);
  end;
end;

-- take the request at the tag stage

procedure PopRequest(b: Bank);
begin
  if banks[b].side_full then
    banks[b].side_full := false;
    undefine banks[b].side;
  else
    for i: 0..CREDITS-1 do
      if i + 1 < banks[b].fifo_count then
        banks[b].fifo[i] := banks[b].fifo[i+1];
      endif;
    end;
    banks[b].fifo_count := banks[b].fifo_count - 1;
    undefine banks[b].fifo[banks[b].fifo_count];
  endif;
end;

function HasRequest(b: Bank): boolean;
begin
  return banks[b].side_full | banks[b].fifo_count > 0;
end;

function Head(b: Bank): Request;
begin
  if banks[b].side_full then
    return banks[b].side;
  endif;
  return banks[b].fifo[0];
end;

function HeadLeaf(b: Bank): Leaf;
begin
  if banks[b].side_full then
    return banks[b].side.leaf;
  endif;
  return banks[b].fifo[0].leaf;
end;

function EntryOf(b: Bank; l: Leaf): 0..ENTRIES;
begin
  for e: Entry do
    if banks[b].entries[e].state != E_FREE & banks[b].entries[e].leaf = l then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function HitWay(b: Bank; l: Leaf): 0..WAYS;
begin
  for w: Way do
    if banks[b].ways[w].valid & !banks[b].ways[w].pending & banks[b].ways[w].leaf = l then
      return w;
    endif;
  end;
  return WAYS;
end;

function FreeEntry(b: Bank): 0..ENTRIES;
begin
  for e: Entry do
    if banks[b].entries[e].state = E_FREE then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function Eligible(b: Bank; w: Way): boolean;
begin
  return !banks[b].ways[w].pending &
    !exists e: Entry do banks[b].entries[e].state != E_FREE & banks[b].entries[e].way = w end;
end;

function AnyEligible(b: Bank): boolean;
begin
  return exists w: Way do Eligible(b, w) end;
end;

-- park a blocked request in the side register

procedure ToSide(b: Bank);
var r: Request;
begin
  r := Head(b);
  PopRequest(b);
  banks[b].side := r;
  banks[b].side_full := true;
end;

-- environment

ruleset b: Bank; l: Leaf; line: Line; write: boolean do
  rule "accept request"
    BankOf(l) = b & banks[b].fifo_count < CREDITS & (write | line = 0) &
    banks[0].in_flight + banks[1].in_flight < IN_FLIGHT &
    (!write | (writes < WRITES &
      (reference[l].minors[line] < MINOR_MAX | reference[l].major < MAJOR_MAX)))
  ==>
  var r: Request;
  begin
    if write then
      writes := writes + 1;
      if reference[l].minors[line] = MINOR_MAX then
        reference[l].major := reference[l].major + 1;
        for i: Line do
          reference[l].minors[i] := 0;
        end;
      else
        reference[l].minors[line] := reference[l].minors[line] + 1;
      endif;
    endif;
    r.leaf := l;
    r.line := line;
    r.write := write;
    r.expect := LineCounter(reference[l], line);
    banks[b].fifo[banks[b].fifo_count] := r;
    banks[b].fifo_count := banks[b].fifo_count + 1;
    banks[b].in_flight := banks[b].in_flight + 1;
  end;
endruleset;

ruleset b: Bank do
  rule "deliver response"
    banks[b].out_count > 0 & (!banks[b].out[0].held | banks[b].released > 0)
  ==>
  var r: Response;
  begin
    r := banks[b].out[0];
    if r.held then
      banks[b].released := banks[b].released - 1;
    endif;
    if r.failed then
      assert doomed[r.request.leaf] "false integrity error in a response";
    else
      assert r.value.major = r.request.expect.major & r.value.minor = r.request.expect.minor
        "response counter is not the reference counter";
    endif;
    for i := 0 to IN_FLIGHT-2 do
      banks[b].out[i] := banks[b].out[i+1];
    end;
    banks[b].out_count := banks[b].out_count - 1;
    undefine banks[b].out[banks[b].out_count];
    banks[b].in_flight := banks[b].in_flight - 1;
  end;
endruleset;


-- bank tag stage

ruleset b: Bank do
  rule "request waits in its entry"
    HasRequest(b) & EntryOf(b, HeadLeaf(b)) < ENTRIES
  ==>
  var r: Request;
  var e: Entry;
  begin
    r := Head(b);
    e := EntryOf(b, r.leaf);
    if banks[b].entries[e].count < WAIT_MAX then
      PopRequest(b);
      banks[b].entries[e].waiting[banks[b].entries[e].count] := r;
      banks[b].entries[e].count := banks[b].entries[e].count + 1;
    elsif !banks[b].side_full then
      ToSide(b);
    endif;
  end;

  rule "request hits"
    HasRequest(b) & EntryOf(b, HeadLeaf(b)) = ENTRIES & HitWay(b, HeadLeaf(b)) < WAYS
  ==>
  var r: Request;
  var w: Way;
  begin
    r := Head(b);
    w := HitWay(b, r.leaf);
    if CanAccess(b, w, r) then
      PopRequest(b);
      Access(b, w, r);
    elsif !banks[b].side_full then
      ToSide(b);
    endif;
  end;

  rule "request blocked on a miss"
    HasRequest(b) & EntryOf(b, HeadLeaf(b)) = ENTRIES & HitWay(b, HeadLeaf(b)) = WAYS &
    !banks[b].side_full & (FreeEntry(b) = ENTRIES | !AnyEligible(b))
  ==>
  begin
    ToSide(b);
  end;
endruleset;

ruleset b: Bank; w: Way do
  rule "request misses"
    HasRequest(b) & EntryOf(b, HeadLeaf(b)) = ENTRIES & HitWay(b, HeadLeaf(b)) = WAYS &
    FreeEntry(b) < ENTRIES & Eligible(b, w) & job_count + 2 <= JOB_SLOTS
  ==>
  var r: Request;
  var e: Entry;
  begin
    r := Head(b);
    e := FreeEntry(b);
    PopRequest(b);
    alias entry: banks[b].entries[e]; way: banks[b].ways[w] do
      entry.state := E_FILL;
      entry.leaf := r.leaf;
      entry.way := w;
      entry.count := 1;
      entry.waiting[0] := r;
      entry.victim := way.valid & way.dirty;
      entry.had_victim := entry.victim;
      if entry.victim then
        entry.victim_leaf := way.leaf;
        entry.victim_data := way.data;
        PushJob(EVICT, b, e, way.leaf);
      endif;
      PushJob(MISS, b, e, r.leaf);
      way.valid := false;
      way.pending := true;
      way.dirty := false;
      undefine way.leaf;
      undefine way.data;
    end;
  end;
endruleset;

-- bank walk-side inputs

ruleset b: Bank do
  rule "bank takes a fill"
    banks[b].fill_valid
  ==>
  var e: Entry;
  var r: Request;
  var v: Counter;
  begin
    e := banks[b].fill_entry;
    alias entry: banks[b].entries[e] do
      assert entry.state = E_FILL "fill for an entry that is not filling";
      assert !entry.victim "fill lands on an entry that still holds its victim";
      alias way: banks[b].ways[entry.way] do
        assert way.pending "fill for a way that is not pending";
        way.pending := false;
        if banks[b].fill_error then
          for i := 0 to WAIT_MAX-1 do
            if i < entry.count then
              undefine v;
              PushResponse(b, entry.waiting[i], true, v, false);
            endif;
          end;
          undefine entry;
          entry.state := E_FREE;
          entry.count := 0;
        else
          way.valid := true;
          way.dirty := false;
          way.leaf := entry.leaf;
          way.data := banks[b].fill_data;
          entry.state := E_REPLAY;
          entry.had_victim := false;
        endif;
      end;
    end;
    banks[b].fill_valid := false;
    undefine banks[b].fill_entry;
    undefine banks[b].fill_data;
    undefine banks[b].fill_error;
  end;

  rule "bank takes a walk command"
    banks[b].cmd_valid
  ==>
  begin
    switch banks[b].cmd
    case SEND_ENTRY:
      alias entry: banks[b].entries[banks[b].cmd_entry] do
        assert entry.state = E_FILL & entry.victim "SEND_ENTRY for an entry without a victim";
        assert !node_valid "NODE bus busy";
        node_valid := true;
        node_victim := true;
        node_leaf := entry.victim_leaf;
        node_data := entry.victim_data;
        entry.victim := false;
        undefine entry.victim_leaf;
        undefine entry.victim_data;
      end;
    case SEND_OVERFLOW:
      assert banks[b].overflow_busy "SEND_OVERFLOW with an empty overflow buffer";
      assert !node_valid "NODE bus busy";
      node_valid := true;
      node_victim := false;
      node_leaf := banks[b].overflow_leaf;
      node_data := banks[b].overflow_data;
      banks[b].overflow_busy := false;
      undefine banks[b].overflow_leaf;
      undefine banks[b].overflow_data;
    case REENC_DONE:
      assert exists i: 0..IN_FLIGHT-1 do i < banks[b].out_count & banks[b].out[i].held end
        "REENC_DONE without a held response";
      banks[b].released := banks[b].released + 1;
    endswitch;
    banks[b].cmd_valid := false;
    undefine banks[b].cmd;
    undefine banks[b].cmd_entry;
  end;
endruleset;

ruleset b: Bank; e: Entry do
  rule "replay a waiting request"
    banks[b].entries[e].state = E_REPLAY &
    CanAccess(b, banks[b].entries[e].way, banks[b].entries[e].waiting[0])
  ==>
  var r: Request;
  begin
    alias entry: banks[b].entries[e] do
      r := entry.waiting[0];
      Access(b, entry.way, r);
      for i: 0..WAIT_MAX-1 do
            if i + 1 < WAIT_MAX then
              entry.waiting[i] := entry.waiting[i+1];
            endif;
          end;
      entry.count := entry.count - 1;
      undefine entry.waiting[entry.count];
      if entry.count = 0 then
        undefine entry;
        entry.state := E_FREE;
        entry.count := 0;
      endif;
    end;
  end;
endruleset;

-- walk tracker helpers

procedure EndJob();
begin
  undefine wt;
  wt.phase := P_IDLE;
  wt.holding := false;
  wt.landing_live := false;
end;

procedure Fetch(n: NodeId; purpose: Purpose);
begin
  assert !dram_busy "second fetch outstanding";
  dram_busy := true;
  dram_node := n;
  wt.fetch_for := purpose;
  wt.phase := P_FETCH;
end;

procedure Sign(n: NodeId; data: Node; c: Counter; purpose: Purpose);
begin
  assert !mac_busy "second MAC request outstanding";
  mac_busy := true;
  mac_written := false;
  mac_evict := purpose = FOR_EVICT;
  mac_node := n;
  mac_data := data;
  mac_counter := c;
  wt.sign_for := purpose;
  wt.phase := P_SIGN;
end;

function Verify(c: Counter): boolean;
begin
  return !wt.landing.bad & wt.landing.sig.major = c.major & wt.landing.sig.minor = c.minor;
end;

procedure CheckVerify(ok: boolean);
begin
  assert ok | wt.landing.bad "false integrity error in verification";
end;

-- lost update or failed fetch ends the job

procedure FailJob();
begin
  if wt.job.kind = MISS then
    wt.fill_error := true;
    wt.phase := P_MISS_SEND;
  else
    wt.holding := false;
    EndJob();
  endif;
end;

function ChildCount(): Child;
begin
  if wt.remac_top then
    return PARENTS;
  endif;
  return LINES;
end;

function ChildNode(c: Child): NodeId;
begin
  if wt.remac_top then
    return LEAVES + c;
  endif;
  return slot.node * LINES + c;
end;

function OldCounter(c: Child): Counter;
var r: Counter;
begin
  if wt.remac_top then
    return RootCounter(c);
  endif;
  return LineCounter(slot.data, c);
end;

function NewCounter(): Counter;
var r: Counter;
begin
  if wt.remac_top then
    r.major := root.major + 1;
  else
    r.major := slot.data.major + 1;
  endif;
  r.minor := 0;
  return r;
end;

procedure StartRemac(top: boolean; cause: Child);
begin
  wt.remac_top := top;
  wt.remac_cause := cause;
  wt.remac_child := 0;
  wt.phase := P_REMAC;
end;

-- MAC engine and DRAM

procedure MacWrite();
begin
  assert Less(dram[mac_node].sig, mac_counter) "node signed again with an old counter";
  dram[mac_node].data := mac_data;
  dram[mac_node].sig := mac_counter;
  dram[mac_node].bad := false;
  mac_written := true;
end;

procedure MacResult();
begin
  mac_busy := false;
  mac_written := false;
  mac_evict := false;
  undefine mac_node;
  undefine mac_data;
  undefine mac_counter;
  if wt.phase = P_SIGN then
    switch wt.sign_for
    case FOR_EVICT:
      EndJob();
    case FOR_SLOT:
      slot.valid := false;
      slot.dirty := false;
      undefine slot.node;
      undefine slot.data;
      wt.phase := P_ANCESTORS;
    case FOR_REMAC:
      wt.remac_child := wt.remac_child + 1;
      wt.phase := P_REMAC;
    endswitch;
  endif;
end;

procedure SignNow(n: NodeId; data: Node; c: Counter; purpose: Purpose);
begin
  Sign(n, data, c, purpose);
  if EVICT_ENDS_AT_RESULT then
    MacWrite();
    MacResult();
  endif;
end;

-- sign the slot node with its parent counter in the root

procedure SignSlot();
begin
  SignNow(LEAVES + slot.node, slot.data, RootCounter(slot.node), FOR_SLOT);
end;

procedure SignEvicted();
begin
  wt.holding := false;
  SignNow(wt.job.leaf, wt.assembly, LineCounter(slot.data, LineOf(wt.job.leaf)), FOR_EVICT);
  if !EVICT_ENDS_AT_RESULT then
    EndJob();
  endif;
end;

procedure ReturnFill();
var ok: boolean;
var c: Counter;
begin
  assert wt.phase = P_FETCH "fill with no fetch waiting";
  wt.landing := dram[dram_node];
  dram_busy := false;
  undefine dram_node;
  switch wt.fetch_for
  case FOR_ANCESTOR:
    ok := Verify(RootCounter(ParentOf(wt.job.leaf)));
    CheckVerify(ok);
    if ok then
      slot.valid := true;
      slot.dirty := false;
      slot.node := ParentOf(wt.job.leaf);
      slot.data := wt.landing.data;
      undefine wt.landing;
      wt.phase := P_ANCESTORS;
    else
      slot.valid := false;
      undefine slot.node;
      undefine slot.data;
      slot.dirty := false;
      undefine wt.landing;
      FailJob();
    endif;
  case FOR_MISS:
    ok := Verify(LineCounter(slot.data, LineOf(wt.job.leaf)));
    CheckVerify(ok);
    wt.fill_error := !ok;
    if ok then
      wt.landing_live := true;
    else
      undefine wt.landing;
    endif;
    wt.phase := P_MISS_SEND;
  case FOR_REMAC:
    ok := Verify(OldCounter(wt.remac_child));
    CheckVerify(ok);
    if ok then
      SignNow(ChildNode(wt.remac_child), wt.landing.data, NewCounter(), FOR_REMAC);
      undefine wt.landing;
    elsif REMAC_SKIPS_FAILED then
      undefine wt.landing;
      wt.remac_child := wt.remac_child + 1;
      wt.phase := P_REMAC;
    else
      undefine wt.landing;
      FailJob();
    endif;
  endswitch;
end;

procedure FetchNow(n: NodeId; purpose: Purpose);
begin
  Fetch(n, purpose);
  if EVICT_ENDS_AT_RESULT then
    ReturnFill();
  endif;
end;

-- walk tracker

rule "walk tracker starts a job"
  wt.phase = P_IDLE & job_count > 0 & !dram_busy & (!mac_busy | !EVICT_ENDS_AT_RESULT)
==>
begin
  wt.job := jobs[0];
  for i := 0 to JOB_SLOTS-2 do
    jobs[i] := jobs[i+1];
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];
  wt.fill_error := false;
  wt.sent := false;
  switch wt.job.kind
  case MISS:
    wt.phase := P_ANCESTORS;
  case EVICT:
    wt.phase := P_EVICT_NODE;
  case REENC:
    wt.phase := P_REENC_NODE;
  endswitch;
end;

rule "walk tracker sends a node command"
  (wt.phase = P_EVICT_NODE | wt.phase = P_REENC_NODE) & !banks[wt.job.bank].cmd_valid &
  !node_valid & !wt.sent
==>
begin
  alias bank: banks[wt.job.bank] do
    bank.cmd_valid := true;
    if wt.phase = P_EVICT_NODE then
      bank.cmd := SEND_ENTRY;
      bank.cmd_entry := wt.job.entry;
    else
      bank.cmd := SEND_OVERFLOW;
    endif;
  end;
  wt.sent := true;
end;

rule "walk tracker takes the NODE bus"
  node_valid
==>
begin
  assert wt.phase = P_EVICT_NODE | wt.phase = P_REENC_NODE "unexpected node on the NODE bus";
  assert node_leaf = wt.job.leaf & node_victim = (wt.phase = P_EVICT_NODE) "node does not match the job";
  wt.assembly := node_data;
  if wt.phase = P_EVICT_NODE then
    wt.holding := true;
    wt.phase := P_ANCESTORS;
  else
    undefine wt.assembly;
    wt.phase := P_REENC_DONE;
  endif;
  node_valid := false;
  undefine node_leaf;
  undefine node_data;
  undefine node_victim;
end;

rule "walk tracker sends REENC_DONE"
  wt.phase = P_REENC_DONE & !banks[wt.job.bank].cmd_valid
==>
begin
  banks[wt.job.bank].cmd_valid := true;
  banks[wt.job.bank].cmd := REENC_DONE;
  EndJob();
end;

rule "walk tracker brings ancestors"
  wt.phase = P_ANCESTORS & !dram_busy &
  (!mac_busy | (slot.valid & slot.node = ParentOf(wt.job.leaf)))
==>
var p: Parent;
begin
  p := ParentOf(wt.job.leaf);
  if slot.valid & slot.node = p then
    if wt.job.kind = MISS then
      wt.phase := P_MISS_FETCH;
    else
      wt.phase := P_EVICT_INC;
    endif;
  elsif slot.valid & slot.dirty then
    if root.minors[slot.node] = MINOR_MAX then
      StartRemac(true, slot.node);
    else
      root.minors[slot.node] := root.minors[slot.node] + 1;
      SignSlot();
    endif;
  else
    FetchNow(LEAVES + p, FOR_ANCESTOR);
  endif;
end;

rule "walk tracker increments the parent minor"
  wt.phase = P_EVICT_INC
==>
var line: Line;
begin
  line := LineOf(wt.job.leaf);
  if slot.data.minors[line] = MINOR_MAX then
    StartRemac(false, line);
  else
    slot.data.minors[line] := slot.data.minors[line] + 1;
    slot.dirty := true;
    wt.phase := P_EVICT_SIGN;
  endif;
end;

rule "walk tracker signs the evicted leaf"
  wt.phase = P_EVICT_SIGN & !mac_busy
==>
begin
  SignEvicted();
end;

rule "walk tracker fetches the leaf"
  wt.phase = P_MISS_FETCH & !dram_busy
==>
begin
  FetchNow(wt.job.leaf, FOR_MISS);
end;

rule "walk tracker sends the fill"
  wt.phase = P_MISS_SEND & !banks[wt.job.bank].fill_valid
==>
begin
  alias bank: banks[wt.job.bank] do
    bank.fill_valid := true;
    bank.fill_entry := wt.job.entry;
    bank.fill_error := wt.fill_error;
    if !wt.fill_error then
      bank.fill_data := wt.landing.data;
    endif;
  end;
  EndJob();
end;

rule "walk tracker re-MACs the next child"
  wt.phase = P_REMAC & !dram_busy & !mac_busy
==>
begin
  while wt.remac_child < ChildCount() & wt.remac_child = wt.remac_cause do
    wt.remac_child := wt.remac_child + 1;
  end;
  if wt.remac_child < ChildCount() then
    assert !wt.landing_live "landing buffer busy at re-MAC";
    FetchNow(ChildNode(wt.remac_child), FOR_REMAC);
  elsif wt.remac_top then
    root.major := root.major + 1;
    for p: Parent do
      root.minors[p] := 0;
    end;
    SignSlot();
  else
    slot.data.major := slot.data.major + 1;
    for i: Line do
      slot.data.minors[i] := 0;
    end;
    slot.dirty := true;
    wt.phase := P_EVICT_SIGN;
  endif;
end;

-- DRAM and MAC engine

-- split DRAM and MAC steps, only needed when a job may end before its write lands

rule "DRAM returns the fill"
  dram_busy
==>
begin
  ReturnFill();
end;

rule "MAC engine writes DRAM"
  mac_busy & !mac_written
==>
begin
  MacWrite();
end;

rule "MAC engine returns the result"
  mac_busy & mac_written
==>
begin
  MacResult();
end;

-- corrupt level-1 node 2

function CorruptNode(c: 0..1): NodeId;
begin
  return LEAVES + 2;
end;

-- start state: every upper minor and leaf minor 1 at the overflow point, one node possibly corrupt

ruleset corrupt: 0..1 do
startstate
begin
  for b: Bank do
    undefine banks[b];
    banks[b].fifo_count := 0;
    banks[b].side_full := false;
    for w: Way do
      banks[b].ways[w].valid := false;
      banks[b].ways[w].pending := false;
      banks[b].ways[w].dirty := false;
    end;
    for e: Entry do
      banks[b].entries[e].state := E_FREE;
      banks[b].entries[e].count := 0;
    end;
    banks[b].overflow_busy := false;
    banks[b].out_count := 0;
    banks[b].released := 0;
    banks[b].in_flight := 0;
    banks[b].cmd_valid := false;
    banks[b].fill_valid := false;
  end;
  undefine jobs;
  job_count := 0;
  undefine wt;
  wt.phase := P_IDLE;
  wt.holding := false;
  wt.landing_live := false;
  slot.valid := false;
  slot.dirty := false;
  root.major := 0;
  for p: Parent do
    root.minors[p] := MINOR_MAX;
  end;
  for n: NodeId do
    dram[n].data.major := 0;
    for i: Line do
      if n < LEAVES & i = 0 then
        dram[n].data.minors[i] := MINOR_START;
      else
        dram[n].data.minors[i] := MINOR_MAX;
      endif;
    end;
    dram[n].sig.major := 0;
    dram[n].sig.minor := MINOR_MAX;
    dram[n].bad := false;
  end;
  for l: Leaf do
    reference[l] := dram[l].data;
    doomed[l] := false;
  end;
  dram_busy := false;
  mac_busy := false;
  mac_written := false;
  mac_evict := false;
  node_valid := false;
  writes := 0;
  corrupted := false;
  if CORRUPT & corrupt > 0 then
    corrupted := true;
    dram[CorruptNode(corrupt)].bad := true;
    for l: Leaf do
      if l = CorruptNode(corrupt) | ParentOf(l) + LEAVES = CorruptNode(corrupt) then
        doomed[l] := true;
      endif;
    end;
  endif;
end;
endruleset;

-- properties

function Holders(l: Leaf): 0..16;
var n: 0..16;
begin
  n := 0;
  for b: Bank do
    for w: Way do
      if banks[b].ways[w].valid & banks[b].ways[w].leaf = l then
        n := n + 1;
      endif;
    end;
    for e: Entry do
      if banks[b].entries[e].state != E_FREE & banks[b].entries[e].victim &
         banks[b].entries[e].victim_leaf = l then
        n := n + 1;
      endif;
    end;
    if banks[b].fill_valid & !banks[b].fill_error & banks[b].fill_entry < ENTRIES then
      if banks[b].entries[banks[b].fill_entry].leaf = l then
        n := n + 1;
      endif;
    endif;
  end;
  if node_valid & node_victim & node_leaf = l then
    n := n + 1;
  endif;
  if wt.phase != P_IDLE & wt.job.leaf = l & (wt.holding | wt.landing_live) then
    n := n + 1;
  endif;
  if mac_busy & !mac_written & mac_evict & mac_node = l then
    n := n + 1;
  endif;
  return n;
end;

invariant "one place holds the newest copy of a leaf"
  forall l: Leaf do Holders(l) <= 1 end;

cover "dirty victim evicted, fill lands in the same entry"
  exists b: Bank do banks[b].fill_valid & banks[b].entries[banks[b].fill_entry].had_victim end;

cover "both entries of a bank filling"
  exists b: Bank do forall e: Entry do banks[b].entries[e].state = E_FILL end end;

cover "side register full while a walk command arrives"
  exists b: Bank do banks[b].side_full & banks[b].cmd_valid end;

cover "leaf re-MAC after a level-1 overflow"
  wt.phase = P_REMAC & !wt.remac_top;

cover "level-1 re-MAC after a root overflow"
  wt.phase = P_REMAC & wt.remac_top & wt.remac_child > 0;

cover "held response waits for REENC_DONE"
  exists b: Bank do banks[b].out_count > 1 & banks[b].out[0].held end;

cover "eviction and a miss of the same leaf queued"
  job_count >= 2 & exists i: 0..JOB_SLOTS-2 do
    i + 1 < job_count & jobs[i].kind = EVICT & jobs[i+1].kind = MISS &
    exists j: 0..JOB_SLOTS-1 do j < job_count & j > i & jobs[j].kind = MISS & jobs[j].leaf = jobs[i].leaf end
  end;
