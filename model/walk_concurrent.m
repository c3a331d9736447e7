-- Taurage-ICC concurrent walk protocol

const
  BANKS: 2;
  WAYS: 2;
  ENTRIES: 2;
  LEAVES: 6;
  PARENTS: 2;
  FANOUT: 3;
  LINES: 2;
  MINOR_MAX: 3;
  MINOR_START: 2;
  MAJOR_MAX: 2;
  WRITES: 1;
  CREDITS: 1;
  IN_FLIGHT: 2;
  WAIT_MAX: 2;
  JOB_SLOTS: 6;
  BUFFERS: 2;
  PARENT_REGS: 2;

  CORRUPT: true;

  -- variants: each false value is seen to fail
  EVICT_ENDS_AT_RESULT: true;
  REMAC_WAITS_FOR_FETCHES: true;
  VERIFY_WITH_RECORD: true;

type
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Leaf: 0..LEAVES-1;
  Parent: 0..PARENTS-1;
  Child: 0..FANOUT-1;
  Line: 0..LINES-1;
  Minor: 0..MINOR_MAX;
  Major: 0..MAJOR_MAX;
  NodeId: 0..LEAVES+PARENTS-1;
  Buffer: 0..BUFFERS-1;
  Register: 0..PARENT_REGS-1;

  Counter: record
    major: Major;
    minor: Minor;
  end;

  Node: record
    major: Major;
    minors: array [Child] of Minor;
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
    count: 0..WAIT_MAX;
    waiting: array [0..WAIT_MAX-1] of Request;
  end;

  BankState: record
    fifo_count: 0..CREDITS;
    fifo: array [0..CREDITS-1] of Request;
    side_full: boolean;
    side: Request;
    ways: array [Way] of CacheWay;
    lru: Way;
    entries: array [Entry] of FillEntry;
    overflow_busy: boolean;
    overflow_leaf: Leaf;
    overflow_data: Node;
    out_count: 0..IN_FLIGHT;
    out: array [0..IN_FLIGHT-1] of Response;
    released: 0..IN_FLIGHT;
    in_flight: 0..IN_FLIGHT;
  end;

  JobKind: enum { MISS, EVICT, REENC };

  Job: record
    kind: JobKind;
    bank: Bank;
    entry: Entry;
    leaf: Leaf;
  end;

  Phase: enum {
    P_IDLE, P_ANCESTORS, P_EVICT_INC, P_EVICT_SIGN, P_MISS_FETCH, P_REMAC, P_SIGN
  };

  Purpose: enum { FOR_REMAC, FOR_EVICT, FOR_SLOT };

  Sequencer: record
    phase: Phase;
    job: Job;
    holding: boolean;
    assembly: Node;
    sign_for: Purpose;
    remac_top: boolean;
    remac_cause: 0..FANOUT;
    remac_child: 0..FANOUT;
  end;

  SignRequest: record
    busy: boolean;
    evict: boolean;
    node: NodeId;
    data: Node;
    counter: Counter;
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

  -- leaf path

  FetchRecord: record
    valid: boolean;
    leaf: Leaf;
    minor: Minor;
    register: Register;
  end;

  ParentRegister: record
    count: 0..BANKS*ENTRIES;
    major: Major;
  end;

  BufferState: enum { L_FREE, L_LANDED, L_VERIFYING, L_VERIFIED };

  LandingBuffer: record
    state: BufferState;
    bank: Bank;
    entry: Entry;
    leaf: Leaf;
    counter: Counter;
    node: Stored;
    pass: boolean;
  end;

var
  banks: array [Bank] of BankState;
  jobs: array [0..JOB_SLOTS-1] of Job;
  job_count: 0..JOB_SLOTS;
  seq: Sequencer;
  sign: SignRequest;
  slot: Slot;
  root: Root;
  records: array [Bank] of array [Entry] of FetchRecord;
  registers: array [Register] of ParentRegister;
  current: 0..PARENT_REGS;
  buffers: array [Buffer] of LandingBuffer;
  dram: array [NodeId] of Stored;
  enabled: boolean;
  stale_fill: boolean;
  stale_result: boolean;
  reference: array [Leaf] of Node;
  writes: 0..WRITES;
  doomed: array [Leaf] of boolean;

-- counter helpers

function Less(a: Counter; b: Counter): boolean;
begin
  return a.major < b.major | (a.major = b.major & a.minor < b.minor);
end;

function Same(a: Counter; b: Counter): boolean;
begin
  return a.major = b.major & a.minor = b.minor;
end;

function ChildCounter(n: Node; c: Child): Counter;
var r: Counter;
begin
  r.major := n.major;
  r.minor := n.minors[c];
  return r;
end;

function RootCounter(p: Parent): Counter;
var r: Counter;
begin
  r.major := root.major;
  r.minor := root.minors[p];
  return r;
end;

function BankOf(l: Leaf): Bank;
begin
  return l % BANKS;
end;

function ParentOf(l: Leaf): Parent;
begin
  return l / FANOUT;
end;

function ChildOf(l: Leaf): Child;
begin
  return l % FANOUT;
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

procedure CheckResponse(r: Request; err: boolean; v: Counter);
begin
  if err then
    assert doomed[r.leaf] "false integrity error in a response";
  else
    assert Same(v, r.expect) "response counter is not the reference counter";
  endif;
end;

-- a response leaves at once unless the bank holds responses for REENC_DONE

procedure PushResponse(b: Bank; r: Request; err: boolean; v: Counter; held: boolean);
var n: 0..IN_FLIGHT;
begin
  n := banks[b].out_count;
  if n = 0 & !held then
    CheckResponse(r, err, v);
    banks[b].in_flight := banks[b].in_flight - 1;
  else
    assert n < IN_FLIGHT "response queue overflow";
    banks[b].out[n].request := r;
    banks[b].out[n].failed := err;
    if !err then
      banks[b].out[n].value := v;
    endif;
    banks[b].out[n].held := held;
    banks[b].out_count := n + 1;
  endif;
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
        for i: Child do
          way.data.minors[i] := 0;
        end;
        held := true;
      else
        way.data.minors[r.line] := way.data.minors[r.line] + 1;
      endif;
      way.dirty := true;
    endif;
    PushResponse(b, r, false, ChildCounter(way.data, r.line), held);
  end;
  banks[b].lru := (w + 1) % WAYS;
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

-- park a blocked request in the side register

procedure ToSide(b: Bank);
var r: Request;
begin
  r := Head(b);
  PopRequest(b);
  banks[b].side := r;
  banks[b].side_full := true;
end;

-- install a fill or answer its waiting requests with the error

procedure BankFill(b: Bank; e: Entry; err: boolean; data: Node);
var v: Counter;
begin
  alias entry: banks[b].entries[e] do
    assert entry.state = E_FILL "fill for an entry that is not filling";
    assert !entry.victim "fill lands on an entry that still holds its victim";
    alias way: banks[b].ways[entry.way] do
      assert way.pending "fill for a way that is not pending";
      way.pending := false;
      if err then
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
        way.data := data;
        entry.state := E_REPLAY;
      endif;
    end;
  end;
end;

-- victim: the first empty eligible way, else the way the LRU bit names

function Victim(b: Bank): 0..WAYS;
begin
  for w: Way do
    if Eligible(b, w) & !banks[b].ways[w].valid then
      return w;
    endif;
  end;
  if Eligible(b, banks[b].lru) then
    return banks[b].lru;
  endif;
  for w: Way do
    if Eligible(b, w) then
      return w;
    endif;
  end;
  return WAYS;
end;

procedure Miss(b: Bank; w: Way);
var r: Request;
var e: Entry;
begin
  r := Head(b);
  e := FreeEntry(b);
  PopRequest(b);
  banks[b].lru := (w + 1) % WAYS;
  alias entry: banks[b].entries[e]; way: banks[b].ways[w] do
    entry.state := E_FILL;
    entry.leaf := r.leaf;
    entry.way := w;
    entry.count := 1;
    entry.waiting[0] := r;
    entry.victim := way.valid & way.dirty;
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

-- tag compare for the head request: join, hit, miss or park

procedure TagStage(b: Bank);
var r: Request;
var e: 0..ENTRIES;
var w: 0..WAYS;
begin
  r := Head(b);
  e := EntryOf(b, r.leaf);
  w := HitWay(b, r.leaf);
  if e < ENTRIES then
    if banks[b].entries[e].count < WAIT_MAX then
      PopRequest(b);
      banks[b].entries[e].waiting[banks[b].entries[e].count] := r;
      banks[b].entries[e].count := banks[b].entries[e].count + 1;
    elsif !banks[b].side_full then
      ToSide(b);
    endif;
  elsif w < WAYS then
    if CanAccess(b, w, r) then
      PopRequest(b);
      Access(b, w, r);
    elsif !banks[b].side_full then
      ToSide(b);
    endif;
  elsif FreeEntry(b) < ENTRIES & Victim(b) < WAYS then
    if job_count + 2 <= JOB_SLOTS then
      Miss(b, Victim(b));
    endif;
  elsif !banks[b].side_full then
    ToSide(b);
  endif;
end;

-- environment: writes go to the leaves of level-1 node 0 only, because
-- the leaves of node 1 mirror them with the banks swapped, and are doomed
-- when node 1 is corrupt

ruleset b: Bank; l: Leaf; line: Line; write: boolean do
  rule "accept request"
    enabled & BankOf(l) = b & banks[b].fifo_count < CREDITS & (write | line = 0) &
    banks[0].in_flight + banks[1].in_flight < IN_FLIGHT &
    (!write | (writes < WRITES & ParentOf(l) = 0 &
      (reference[l].minors[line] < MINOR_MAX | reference[l].major < MAJOR_MAX)))
  ==>
  var r: Request;
  begin
    if write then
      writes := writes + 1;
      if reference[l].minors[line] = MINOR_MAX then
        reference[l].major := reference[l].major + 1;
        for i: Child do
          reference[l].minors[i] := 0;
        end;
      else
        reference[l].minors[line] := reference[l].minors[line] + 1;
      endif;
    endif;
    r.leaf := l;
    r.line := line;
    r.write := write;
    r.expect := ChildCounter(reference[l], line);
    banks[b].fifo[banks[b].fifo_count] := r;
    banks[b].fifo_count := banks[b].fifo_count + 1;
    banks[b].in_flight := banks[b].in_flight + 1;
    if banks[b].fifo_count = 1 & !banks[b].side_full then
      TagStage(b);
    endif;
  end;
endruleset;

ruleset b: Bank do
  rule "deliver a held response"
    banks[b].out_count > 0 & (!banks[b].out[0].held | banks[b].released > 0)
  ==>
  var r: Response;
  begin
    r := banks[b].out[0];
    if r.held then
      banks[b].released := banks[b].released - 1;
    endif;
    CheckResponse(r.request, r.failed, r.value);
    for i := 0 to IN_FLIGHT-2 do
      banks[b].out[i] := banks[b].out[i+1];
    end;
    banks[b].out_count := banks[b].out_count - 1;
    undefine banks[b].out[banks[b].out_count];
    banks[b].in_flight := banks[b].in_flight - 1;
  end;
endruleset;

-- start-up: replies from before the reset drain before ENABLE

rule "stale fill arrives"
  stale_fill
==>
begin
  assert !enabled "fill from before the reset after ENABLE";
  stale_fill := false;
end;

rule "stale MAC result arrives"
  stale_result
==>
begin
  assert !enabled "MAC result from before the reset after ENABLE";
  stale_result := false;
end;

rule "software sets ENABLE"
  !enabled & !stale_fill & !stale_result
==>
begin
  enabled := true;
end;

-- bank tag stage

ruleset b: Bank do
  rule "tag stage"
    HasRequest(b)
  ==>
  begin
    TagStage(b);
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

-- leaf path helpers

function FreeBuffer(): 0..BUFFERS;
begin
  for k: Buffer do
    if buffers[k].state = L_FREE then
      return k;
    endif;
  end;
  return BUFFERS;
end;

function FreeRegister(): 0..PARENT_REGS;
begin
  for r: Register do
    if registers[r].count = 0 & r != current then
      return r;
    endif;
  end;
  return PARENT_REGS;
end;

function LeafFetches(): 0..BANKS*ENTRIES;
var n: 0..BANKS*ENTRIES;
begin
  n := 0;
  for b: Bank do
    for e: Entry do
      if records[b][e].valid then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

-- slot 1 changes end the current parent register

procedure EndCurrent();
begin
  if current < PARENT_REGS then
    if registers[current].count = 0 then
      undefine registers[current].major;
    endif;
    current := PARENT_REGS;
  endif;
end;

-- the parent's counter as it is now, for the verify-time variant

function ParentNow(l: Leaf): Counter;
begin
  if slot.valid & slot.node = ParentOf(l) then
    return ChildCounter(slot.data, ChildOf(l));
  endif;
  return ChildCounter(dram[LEAVES + ParentOf(l)].data, ChildOf(l));
end;

-- sequencer helpers

procedure EndJob();
begin
  undefine seq;
  seq.phase := P_IDLE;
  seq.holding := false;
end;

function Verify(s: Stored; c: Counter): boolean;
begin
  return !s.bad & Same(s.sig, c);
end;

procedure CheckVerify(s: Stored; ok: boolean);
begin
  assert ok | s.bad "false integrity error in verification";
end;

procedure Sign(n: NodeId; data: Node; c: Counter; purpose: Purpose);
begin
  assert !sign.busy "second sign and write back outstanding";
  sign.busy := true;
  sign.evict := purpose = FOR_EVICT;
  sign.node := n;
  sign.data := data;
  sign.counter := c;
  seq.sign_for := purpose;
  seq.phase := P_SIGN;
end;

-- a failed ancestor ends the job

procedure FailJob();
var none: Node;
begin
  if seq.job.kind = MISS then
    undefine none;
    BankFill(seq.job.bank, seq.job.entry, true, none);
  endif;
  EndJob();
end;

function ChildCount(): 0..FANOUT;
begin
  if seq.remac_top then
    return PARENTS;
  endif;
  return FANOUT;
end;

function ChildNode(c: Child): NodeId;
begin
  if seq.remac_top then
    return LEAVES + c;
  endif;
  return slot.node * FANOUT + c;
end;

function OldCounter(c: Child): Counter;
begin
  if seq.remac_top then
    return RootCounter(c);
  endif;
  return ChildCounter(slot.data, c);
end;

function NewCounter(): Counter;
var r: Counter;
begin
  if seq.remac_top then
    r.major := root.major + 1;
  else
    r.major := slot.data.major + 1;
  endif;
  r.minor := 0;
  return r;
end;

function NextChild(): 0..FANOUT;
var c: 0..FANOUT;
begin
  c := seq.remac_child;
  if c < ChildCount() & c = seq.remac_cause then
    c := c + 1;
  endif;
  return c;
end;

procedure StartRemac(top: boolean; cause: Child);
begin
  seq.remac_top := top;
  seq.remac_cause := cause;
  seq.remac_child := 0;
  seq.phase := P_REMAC;
end;

procedure SignSlot();
begin
  Sign(LEAVES + slot.node, slot.data, RootCounter(slot.node), FOR_SLOT);
end;

-- sequencer

rule "sequencer starts a job"
  seq.phase = P_IDLE & job_count > 0
==>
begin
  seq.job := jobs[0];
  for i := 0 to JOB_SLOTS-2 do
    jobs[i] := jobs[i+1];
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];
  alias bank: banks[seq.job.bank] do
    switch seq.job.kind
    case MISS:
      seq.phase := P_ANCESTORS;
    case EVICT:
      alias entry: bank.entries[seq.job.entry] do
        assert entry.state = E_FILL & entry.victim "SEND_ENTRY for an entry without a victim";
        assert entry.victim_leaf = seq.job.leaf "victim does not match the job";
        seq.assembly := entry.victim_data;
        seq.holding := true;
        entry.victim := false;
        undefine entry.victim_leaf;
        undefine entry.victim_data;
      end;
      seq.phase := P_ANCESTORS;
    case REENC:
      assert bank.overflow_busy & bank.overflow_leaf = seq.job.leaf "SEND_OVERFLOW with an empty overflow buffer";
      bank.overflow_busy := false;
      undefine bank.overflow_leaf;
      undefine bank.overflow_data;
      assert exists i: 0..IN_FLIGHT-1 do i < bank.out_count & bank.out[i].held end
        "REENC_DONE without a held response";
      bank.released := bank.released + 1;
      EndJob();
    endswitch;
  end;
end;

-- The sequencer's fetch and its verify are one step, because nothing else
-- reads or writes that node or the sequencer meanwhile. Its fill still needs a
-- free landing buffer to pass the DRAM port.

rule "sequencer brings the parent"
  seq.phase = P_ANCESTORS &
  ((slot.valid & slot.node = ParentOf(seq.job.leaf)) |
   (slot.valid & slot.dirty & !sign.busy) |
   ((!slot.valid | !slot.dirty) & FreeBuffer() < BUFFERS))
==>
var p: Parent;
var fill: Stored;
var ok: boolean;
begin
  p := ParentOf(seq.job.leaf);
  if slot.valid & slot.node = p then
    if seq.job.kind = MISS then
      seq.phase := P_MISS_FETCH;
    else
      seq.phase := P_EVICT_INC;
    endif;
  elsif slot.valid & slot.dirty then
    if root.minors[slot.node] = MINOR_MAX then
      StartRemac(true, slot.node);
    else
      root.minors[slot.node] := root.minors[slot.node] + 1;
      SignSlot();
    endif;
  else
    EndCurrent();
    fill := dram[LEAVES + p];
    ok := Verify(fill, RootCounter(p));
    CheckVerify(fill, ok);
    if ok then
      slot.valid := true;
      slot.dirty := false;
      slot.node := p;
      slot.data := fill.data;
    else
      slot.valid := false;
      slot.dirty := false;
      undefine slot.node;
      undefine slot.data;
      if seq.job.kind = EVICT then
        seq.holding := false;
      endif;
      FailJob();
    endif;
  endif;
end;

rule "sequencer issues the leaf fetch"
  seq.phase = P_MISS_FETCH & (current < PARENT_REGS | FreeRegister() < PARENT_REGS)
==>
var b: Bank;
var e: Entry;
begin
  b := seq.job.bank;
  e := seq.job.entry;
  assert !records[b][e].valid "record used again while its fetch is outstanding";
  assert !(sign.busy & sign.node = seq.job.leaf) "leaf fetch issued while its write back is outstanding";
  assert !exists k: Buffer do buffers[k].state != L_FREE & buffers[k].bank = b & buffers[k].entry = e end
    "entry fetched again before its fill was streamed";
  if current = PARENT_REGS then
    current := FreeRegister();
    registers[current].major := slot.data.major;
  endif;
  registers[current].count := registers[current].count + 1;
  records[b][e].valid := true;
  records[b][e].leaf := seq.job.leaf;
  records[b][e].minor := slot.data.minors[ChildOf(seq.job.leaf)];
  records[b][e].register := current;
  EndJob();
end;

rule "sequencer increments the parent minor"
  seq.phase = P_EVICT_INC
==>
var c: Child;
begin
  c := ChildOf(seq.job.leaf);
  if slot.data.minors[c] = MINOR_MAX then
    StartRemac(false, c);
  else
    slot.data.minors[c] := slot.data.minors[c] + 1;
    slot.dirty := true;
    seq.phase := P_EVICT_SIGN;
  endif;
end;

rule "sequencer signs the evicted leaf"
  seq.phase = P_EVICT_SIGN & !sign.busy
==>
begin
  seq.holding := false;
  Sign(seq.job.leaf, seq.assembly, ChildCounter(slot.data, ChildOf(seq.job.leaf)), FOR_EVICT);
  if !EVICT_ENDS_AT_RESULT then
    EndJob();
  endif;
end;

rule "sequencer re-MACs the next child"
  seq.phase = P_REMAC & !sign.busy &
  (seq.remac_top | !REMAC_WAITS_FOR_FETCHES | LeafFetches() = 0) &
  (NextChild() = ChildCount() | FreeBuffer() < BUFFERS)
==>
var fill: Stored;
var ok: boolean;
begin
  seq.remac_child := NextChild();
  if seq.remac_child < ChildCount() then
    assert seq.remac_top | !exists b: Bank do exists e: Entry do
      records[b][e].valid & records[b][e].leaf = ChildNode(seq.remac_child) end end
      "leaf fetched twice at once";
    fill := dram[ChildNode(seq.remac_child)];
    ok := Verify(fill, OldCounter(seq.remac_child));
    CheckVerify(fill, ok);
    if ok then
      Sign(ChildNode(seq.remac_child), fill.data, NewCounter(), FOR_REMAC);
    else
      seq.remac_child := seq.remac_child + 1;
    endif;
  elsif seq.remac_top then
    root.major := root.major + 1;
    for p: Parent do
      root.minors[p] := 0;
    end;
    SignSlot();
  else
    EndCurrent();
    slot.data.major := slot.data.major + 1;
    for c: Child do
      slot.data.minors[c] := 0;
    end;
    slot.dirty := true;
    seq.phase := P_EVICT_SIGN;
  endif;
end;

-- leaf path

ruleset b: Bank; e: Entry do
  rule "DRAM returns a leaf fill"
    enabled & records[b][e].valid & FreeBuffer() < BUFFERS
  ==>
  var k: Buffer;
  begin
    k := FreeBuffer();
    alias rec: records[b][e]; buf: buffers[k] do
      buf.state := L_LANDED;
      buf.bank := b;
      buf.entry := e;
      buf.leaf := rec.leaf;
      buf.counter.major := registers[rec.register].major;
      buf.counter.minor := rec.minor;
      buf.node := dram[rec.leaf];
      registers[rec.register].count := registers[rec.register].count - 1;
      if registers[rec.register].count = 0 & rec.register != current then
        undefine registers[rec.register].major;
      endif;
      undefine rec;
      rec.valid := false;
    end;
  end;
endruleset;

ruleset k: Buffer do
  rule "leaf path sends a verify"
    buffers[k].state = L_LANDED &
    !exists j: Buffer do j < k & buffers[j].state = L_LANDED end
  ==>
  var c: Counter;
  var ok: boolean;
  begin
    alias buf: buffers[k] do
      if VERIFY_WITH_RECORD then
        c := buf.counter;
      else
        c := ParentNow(buf.leaf);
      endif;
      ok := Verify(buf.node, c);
      CheckVerify(buf.node, ok);
      buf.pass := ok;
      buf.state := L_VERIFYING;
      undefine buf.counter;
      undefine buf.node.sig;
      undefine buf.node.bad;
      if !ok then
        undefine buf.node.data;
      endif;
    end;
  end;

  rule "MAC engine returns a verify"
    buffers[k].state = L_VERIFYING
  ==>
  begin
    buffers[k].state := L_VERIFIED;
  end;

  rule "leaf path streams a fill"
    buffers[k].state = L_VERIFIED &
    !exists j: Buffer do j < k & buffers[j].state = L_VERIFIED end
  ==>
  begin
    alias buf: buffers[k] do
      BankFill(buf.bank, buf.entry, !buf.pass, buf.node.data);
      undefine buf;
      buf.state := L_FREE;
    end;
  end;
endruleset;

-- MAC engine: a sign and write back writes DRAM before its result

rule "MAC engine signs and writes back"
  sign.busy
==>
begin
  assert Less(dram[sign.node].sig, sign.counter) "node signed again with an old counter";
  dram[sign.node].data := sign.data;
  dram[sign.node].sig := sign.counter;
  dram[sign.node].bad := false;
  undefine sign;
  sign.busy := false;
  sign.evict := false;
  if seq.phase = P_SIGN then
    switch seq.sign_for
    case FOR_EVICT:
      EndJob();
    case FOR_SLOT:
      EndCurrent();
      slot.valid := false;
      slot.dirty := false;
      undefine slot.node;
      undefine slot.data;
      seq.phase := P_ANCESTORS;
    case FOR_REMAC:
      seq.remac_child := seq.remac_child + 1;
      seq.phase := P_REMAC;
    endswitch;
  endif;
end;

-- start state: one level-1 minor per node below the overflow point, every
-- other upper minor and leaf minor 1 at it, and either no corruption or
-- level-1 node 1 and leaf 1 corrupt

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
    banks[b].lru := 0;
    for e: Entry do
      banks[b].entries[e].state := E_FREE;
      banks[b].entries[e].count := 0;
      undefine records[b][e];
      records[b][e].valid := false;
    end;
    banks[b].overflow_busy := false;
    banks[b].out_count := 0;
    banks[b].released := 0;
    banks[b].in_flight := 0;
  end;
  undefine jobs;
  job_count := 0;
  undefine seq;
  seq.phase := P_IDLE;
  seq.holding := false;
  undefine sign;
  sign.busy := false;
  sign.evict := false;
  slot.valid := false;
  slot.dirty := false;
  undefine slot.node;
  undefine slot.data;
  root.major := 0;
  for p: Parent do
    root.minors[p] := MINOR_MAX;
  end;
  undefine registers;
  for r: Register do
    registers[r].count := 0;
  end;
  current := PARENT_REGS;
  undefine buffers;
  for k: Buffer do
    buffers[k].state := L_FREE;
  end;
  for p: Parent do
    alias n: dram[LEAVES + p] do
      n.data.major := 0;
      for c: Child do
        if c = FANOUT-1 then
          n.data.minors[c] := MINOR_MAX-1;
        else
          n.data.minors[c] := MINOR_MAX;
        endif;
      end;
      n.sig := RootCounter(p);
      n.bad := false;
    end;
  end;
  for l: Leaf do
    alias n: dram[l] do
      n.data.major := 0;
      for c: Child do
        n.data.minors[c] := 0;
      end;
      n.data.minors[0] := MINOR_START;
      n.data.minors[1] := MINOR_MAX;
      n.sig := ChildCounter(dram[LEAVES + ParentOf(l)].data, ChildOf(l));
      n.bad := false;
    end;
    reference[l] := dram[l].data;
    doomed[l] := false;
  end;
  enabled := false;
  stale_fill := true;
  stale_result := true;
  writes := 0;
  if CORRUPT & corrupt = 1 then
    dram[LEAVES + 1].bad := true;
    dram[1].bad := true;
    for l: Leaf do
      doomed[l] := l = 1 | ParentOf(l) = 1;
    end;
  endif;
end;
endruleset;

-- properties

function Holders(l: Leaf): 0..20;
var n: 0..20;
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
      if records[b][e].valid & records[b][e].leaf = l then
        n := n + 1;
      endif;
    end;
  end;
  for k: Buffer do
    if buffers[k].state != L_FREE & buffers[k].leaf = l then
      n := n + 1;
    endif;
  end;
  if seq.phase != P_IDLE & seq.holding & seq.job.leaf = l then
    n := n + 1;
  endif;
  if sign.busy & sign.evict & sign.node = l then
    n := n + 1;
  endif;
  return n;
end;

invariant "one place holds the newest copy of a leaf"
  forall l: Leaf do Holders(l) <= 1 end;

invariant "an outstanding fetch records its parent's counter in slot 1"
  forall b: Bank do forall e: Entry do
    !(records[b][e].valid & slot.valid & slot.node = ParentOf(records[b][e].leaf)) |
    (registers[records[b][e].register].major = slot.data.major &
     records[b][e].minor = slot.data.minors[ChildOf(records[b][e].leaf)])
  end end;

function Pointing(r: Register): 0..BANKS*ENTRIES;
var n: 0..BANKS*ENTRIES;
begin
  n := 0;
  for b: Bank do
    for e: Entry do
      if records[b][e].valid & records[b][e].register = r then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

invariant "parent register counts match the records"
  forall r: Register do registers[r].count = Pointing(r) end;

invariant "the current parent register holds slot 1's major"
  current = PARENT_REGS | (slot.valid & registers[current].major = slot.data.major);

cover "two leaf fetches outstanding"
  LeafFetches() = 2;

cover "two leaf verifies outstanding"
  forall k: Buffer do buffers[k].state = L_VERIFYING end;

cover "a leaf verify and a sign and write back outstanding"
  sign.busy & exists k: Buffer do buffers[k].state = L_VERIFYING end;

cover "a request waits for an outstanding fetch"
  exists b: Bank do exists e: Entry do
    records[b][e].valid & banks[b].entries[e].count = WAIT_MAX
  end end;

cover "a sibling's eviction increments slot 1 while a leaf fetch is outstanding"
  seq.phase = P_EVICT_SIGN & !sign.busy & exists b: Bank do exists e: Entry do
    records[b][e].valid & ParentOf(records[b][e].leaf) = ParentOf(seq.job.leaf) &
    records[b][e].leaf != seq.job.leaf
  end end;

cover "a slot-1 re-MAC waits for an outstanding leaf fetch"
  seq.phase = P_REMAC & !seq.remac_top & LeafFetches() > 0;

cover "a landed leaf waits for its verify after its parent's major changed"
  exists k: Buffer do
    buffers[k].state = L_LANDED & slot.valid & slot.node = ParentOf(buffers[k].leaf) &
    slot.data.major != buffers[k].counter.major
  end;

cover "a root re-MAC with a leaf fetch outstanding"
  seq.phase = P_REMAC & seq.remac_top & LeafFetches() > 0;

-- the first two are reached only with two registers, the third only with one

cover "two parent registers in use"
  PARENT_REGS = 1 | forall r: Register do registers[r].count > 0 end;

cover "an ended parent register in use beside the current one"
  PARENT_REGS = 1 | exists r: Register do
    r != current & current < PARENT_REGS & registers[r].count > 0
  end;

cover "a leaf fetch waits for a free parent register"
  PARENT_REGS > 1 |
  (seq.phase = P_MISS_FETCH & current = PARENT_REGS & FreeRegister() = PARENT_REGS);

cover "slot 1 replaced while a leaf fetch is outstanding"
  exists r: Register do r != current & registers[r].count > 0 end;

cover "a leaf's miss waits behind the write back of its eviction"
  seq.phase = P_SIGN & seq.sign_for = FOR_EVICT &
  exists i: 0..JOB_SLOTS-1 do i < job_count & jobs[i].kind = MISS & jobs[i].leaf = seq.job.leaf end;

cover "both landing buffers wait for the FILL bus"
  forall k: Buffer do buffers[k].state = L_VERIFIED end;

cover "a leaf fill fails its verify"
  exists k: Buffer do buffers[k].state = L_VERIFIED & !buffers[k].pass end;

cover "held response waits for REENC_DONE"
  exists b: Bank do banks[b].out_count > 1 & banks[b].out[0].held end;
