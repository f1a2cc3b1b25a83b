-- KVG message protocol

const
  PAGE_COUNT: 3;
  SLOT_COUNT: 2;
  BEAT_COUNT: 2;
  FRAME_COUNT: 2;
  INTAKE_DEPTH: 2;
  PARK_DEPTH: 2;
  QUEUE_DEPTH: 1;
  FETCH_DEPTH: 1;
  RESET_BUDGET: 1;
  CONFIG_BUDGET: 2;

  -- ECO 1 selects the eviction revision, FAULT selects a broken rule (0 for none)
  ECO: 0;
  FAULT: 0;

  -- CHECK_LIVENESS 0 leaves only the safety properties, for runs too large for the liveness pass
  CHECK_LIVENESS: 1;

  -- broken rules
  FAULT_RESET_READY: 1;
  FAULT_ACK_WAITS_STALLED: 2;
  FAULT_RELEASE_KEEPS_OWNER: 3;
  FAULT_ALLOCATE_EVICTING: 4;
  FAULT_LATE_STRAY: 5;
  FAULT_DROP_EVICTED_FILL: 6;

type
  Page: scalarset(PAGE_COUNT);
  Slot: 0..SLOT_COUNT-1;
  Frame: 0..FRAME_COUNT-1;
  Beat: 0..BEAT_COUNT-1;
  BeatCount: 0..BEAT_COUNT;
  SlotState: enum { Empty, Filling, Ready };
  Result: enum { Drop, Hit, Pending, Miss };

  Entry: record
    valid: boolean;
    resident: boolean;
    slot: Slot;
    frame: Frame;
  end;

  -- An undefined page marks contents that belong to no fill
  Word: record
    page: Page;
    frame: Frame;
  end;

  PacketKind: enum { Lookup, TableWrite, TableRead };

  -- valid and frame are the expected entry for a lookup or read, the new one for a write
  Packet: record
    kind: PacketKind;
    page: Page;
    valid: boolean;
    frame: Frame;
  end;

  Group: record
    slot: Slot;
    page: Page;
    frame: Frame;
  end;

  FetchKind: enum { PageFetch, Answer, Acknowledge };
  FetchWord: record
    kind: FetchKind;
    slot: Slot;
    page: Page;
    frame: Frame;
  end;

  FillBeat: record
    slot: Slot;
    beat: Beat;
    data: Word;
    last: boolean;
  end;

  Job: record
    active: boolean;
    page: Page;
    frame: Frame;
    sent: array [Beat] of boolean;
  end;

  EvictState: enum { Idle, Waiting, Acknowledged };

var
  -- unit: memories kept through reset
  table: array [Page] of Entry;
  owner: array [Slot] of Page;
  data: array [Slot] of array [Beat] of Word;

  -- unit: registers
  state: array [Slot] of SlotState;
  beats: array [Slot] of BeatCount;
  pointer: Slot;
  intake: array [0..INTAKE_DEPTH-1] of Packet;
  intakeCount: 0..INTAKE_DEPTH;
  park: array [0..PARK_DEPTH-1] of Group;
  parkCount: 0..PARK_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of Group;
  queueCount: 0..QUEUE_DEPTH;
  fetch: array [0..FETCH_DEPTH-1] of FetchWord;
  fetchCount: 0..FETCH_DEPTH;
  fill: FillBeat;
  fillValid: boolean;
  evicting: array [Slot] of boolean;
  acknowledged: array [Slot] of boolean;

  -- DMA and host
  job: array [Slot] of Job;
  stray: array [Slot] of Job;
  evictState: EvictState;
  evictSlot: Slot;
  reused: boolean;
  shadow: array [Page] of Entry;

  -- checker state
  fresh: array [Slot] of array [Beat] of boolean;
  fetchOpen: array [Page] of boolean;
  allocatedSinceReset: boolean;
  resetsLeft: 0..RESET_BUDGET;
  configsLeft: 0..CONFIG_BUDGET;

-- Queue helpers

procedure PushIntake(packet: Packet);
begin
  assert intakeCount < INTAKE_DEPTH "intake overflow";
  intake[intakeCount] := packet;
  intakeCount := intakeCount + 1;
end;

procedure PopIntake();
begin
  for i := 0 to INTAKE_DEPTH - 1 do
    if i + 1 < intakeCount then
      intake[i] := intake[i + 1];
    endif;
  endfor;
  intakeCount := intakeCount - 1;
  undefine intake[intakeCount];
end;

procedure PushPark(group: Group);
begin
  assert parkCount < PARK_DEPTH "parking buffer overflow";
  park[parkCount] := group;
  parkCount := parkCount + 1;
end;

procedure RemovePark(index: 0..PARK_DEPTH-1);
begin
  for i := 0 to PARK_DEPTH - 1 do
    if i >= index & i + 1 < parkCount then
      park[i] := park[i + 1];
    endif;
  endfor;
  parkCount := parkCount - 1;
  undefine park[parkCount];
end;

procedure PushQueue(group: Group);
begin
  assert queueCount < QUEUE_DEPTH "request queue overflow";
  queue[queueCount] := group;
  queueCount := queueCount + 1;
end;

procedure PopQueue();
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

procedure PushFetch(word: FetchWord);
begin
  assert fetchCount < FETCH_DEPTH "fetch port overflow";
  fetch[fetchCount] := word;
  fetchCount := fetchCount + 1;
end;

procedure PopFetch();
begin
  for i := 0 to FETCH_DEPTH - 1 do
    if i + 1 < fetchCount then
      fetch[i] := fetch[i + 1];
    endif;
  endfor;
  fetchCount := fetchCount - 1;
  undefine fetch[fetchCount];
end;

procedure ClearJob(var target: Job);
begin
  undefine target;
  target.active := false;
end;

-- Slot conditions

function Parked(slot: Slot): 0..PARK_DEPTH;
var count: 0..PARK_DEPTH;
begin
  count := 0;
  for i := 0 to PARK_DEPTH - 1 do
    if i < parkCount then
      if park[i].slot = slot then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function Queued(slot: Slot): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queueCount then
      if queue[i].slot = slot then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- Rows that have left translation and are not yet done, parked ones included
function InFlight(slot: Slot): 0..PARK_DEPTH + QUEUE_DEPTH;
begin
  return Parked(slot) + Queued(slot);
end;

function Resolve(page: Page): Result;
var entry: Entry;
begin
  entry := table[page];
  if !entry.valid then
    return Drop;
  endif;
  if entry.resident & !isundefined(owner[entry.slot]) & owner[entry.slot] = page then
    if state[entry.slot] = Ready then
      return Hit;
    endif;
    if state[entry.slot] = Filling then
      return Pending;
    endif;
  endif;
  return Miss;
end;

-- A lookup that resolves to an evicting slot stalls translation until release
function Stalled(page: Page): boolean;
var result: Result;
begin
  result := Resolve(page);
  return ECO = 1 & (result = Hit | result = Pending) & evicting[table[page].slot];
end;

function Allocatable(slot: Slot): boolean;
begin
  if ECO = 1 & FAULT != FAULT_ALLOCATE_EVICTING & evicting[slot] then
    return false;
  endif;
  return state[slot] != Filling & InFlight(slot) = 0 & Parked(slot) = 0;
end;

function HeadStalledOn(slot: Slot): boolean;
begin
  if intakeCount = 0 then
    return false;
  endif;
  if intake[0].kind != Lookup then
    return false;
  endif;
  return Stalled(intake[0].page) & table[intake[0].page].slot = slot;
end;

function CanTranslate(): boolean;
begin
  if intakeCount = 0 then
    return false;
  endif;
  switch intake[0].kind
  case TableWrite:
    return true;
  case TableRead:
    return fetchCount < FETCH_DEPTH;
  case Lookup:
    if Stalled(intake[0].page) then
      return false;
    endif;
    switch Resolve(intake[0].page)
    case Drop:
      return true;
    case Hit:
      return queueCount < QUEUE_DEPTH;
    case Pending:
      return parkCount < PARK_DEPTH;
    case Miss:
      return Allocatable(pointer) & fetchCount < FETCH_DEPTH & parkCount < PARK_DEPTH;
    endswitch;
  endswitch;
  return false;
end;

-- Fill port: decode one beat as the unit sees it
procedure OfferBeat(slot: Slot; beat: Beat; word: Word);
var entry: FillBeat;
begin
  if state[slot] = Filling & beats[slot] < BEAT_COUNT
     & !(FAULT = FAULT_DROP_EVICTED_FILL & evicting[slot]) then
    assert !fillValid "fill pipeline overflow";
    beats[slot] := beats[slot] + 1;
    entry.slot := slot;
    entry.beat := beat;
    entry.data := word;
    entry.last := beats[slot] = BEAT_COUNT;
    fill := entry;
    fillValid := true;
  endif;

  -- Other beats are dropped, and the unit flags them in ERROR
end;

startstate
begin
  for page: Page do
    table[page].valid := true;
    table[page].resident := false;
    table[page].slot := 0;
    table[page].frame := 0;
    shadow[page] := table[page];
    fetchOpen[page] := false;
  endfor;
  for slot: Slot do
    undefine owner[slot];
    for beat: Beat do
      undefine data[slot][beat];
      fresh[slot][beat] := false;
    endfor;
    state[slot] := Empty;
    beats[slot] := 0;
    evicting[slot] := false;
    acknowledged[slot] := false;
    ClearJob(job[slot]);
    ClearJob(stray[slot]);
  endfor;
  pointer := 0;
  intakeCount := 0;
  parkCount := 0;
  queueCount := 0;
  fetchCount := 0;
  undefine fill;
  fillValid := false;
  evictState := Idle;
  undefine evictSlot;
  reused := false;
  allocatedSinceReset := false;
  resetsLeft := RESET_BUDGET;
  configsLeft := CONFIG_BUDGET;
end;

-- Host sends an index

ruleset page: Page do
  rule "host sends lookup"
    intakeCount < INTAKE_DEPTH
  ==>
  var packet: Packet;
  begin
    packet.kind := Lookup;
    packet.page := page;
    packet.valid := shadow[page].valid;
    if shadow[page].valid then
      packet.frame := shadow[page].frame;
    endif;
    PushIntake(packet);
  end;
end;

-- Host writes or reads a block-table entry

ruleset page: Page; valid: boolean; frame: Frame do
  rule "host writes block table"
    intakeCount < INTAKE_DEPTH & configsLeft > 0 & (valid | frame = 0)
  ==>
  var packet: Packet;
  begin
    packet.kind := TableWrite;
    packet.page := page;
    packet.valid := valid;
    packet.frame := frame;
    PushIntake(packet);
    configsLeft := configsLeft - 1;
    shadow[page].valid := valid;
    shadow[page].frame := frame;
  end;
end;

ruleset page: Page do
  rule "host reads block table"
    intakeCount < INTAKE_DEPTH & configsLeft > 0
  ==>
  var packet: Packet;
  begin
    packet.kind := TableRead;
    packet.page := page;
    packet.valid := shadow[page].valid;
    packet.frame := shadow[page].frame;
    PushIntake(packet);
    configsLeft := configsLeft - 1;
  end;
end;

-- Translation takes the oldest packet

rule "translate"
  CanTranslate()
==>
var packet: Packet;
var entry: Entry;
var group: Group;
var word: FetchWord;
begin
  packet := intake[0];
  entry := table[packet.page];
  switch packet.kind
  case TableWrite:
    table[packet.page].valid := packet.valid;
    table[packet.page].resident := false;
    table[packet.page].frame := packet.frame;
    fetchOpen[packet.page] := false;

  case TableRead:
    assert entry.valid = packet.valid "read-back valid differs from the last write";
    assert entry.frame = packet.frame "read-back frame differs from the last write";
    undefine word;
    word.kind := Answer;
    PushFetch(word);

  case Lookup:
    group.page := packet.page;
    if packet.valid then
      group.frame := packet.frame;
    endif;
    switch Resolve(packet.page)
    case Drop:
      assert !packet.valid "lookup dropped although its entry was valid when sent";

    case Hit:
      assert packet.valid "lookup hit although its entry was invalid when sent";
      group.slot := entry.slot;
      PushQueue(group);

    case Pending:
      assert packet.valid "lookup parked although its entry was invalid when sent";
      group.slot := entry.slot;
      PushPark(group);

    case Miss:
      assert packet.valid "lookup missed although its entry was invalid when sent";
      assert Queued(pointer) = 0 & Parked(pointer) = 0 "slot reallocated with rows in flight";
      assert !fetchOpen[packet.page] "second fetch of a page";
      fetchOpen[packet.page] := true;
      allocatedSinceReset := true;
      table[packet.page].resident := true;
      table[packet.page].slot := pointer;
      owner[pointer] := packet.page;
      state[pointer] := Filling;
      beats[pointer] := 0;
      for beat: Beat do
        fresh[pointer][beat] := false;
      endfor;
      word.kind := PageFetch;
      word.slot := pointer;
      word.page := packet.page;
      word.frame := entry.frame;
      PushFetch(word);
      group.slot := pointer;
      PushPark(group);
      pointer := (pointer + 1) % SLOT_COUNT;
    endswitch;
  endswitch;
  PopIntake();
end;

-- Parked groups leave while their slot is ready

ruleset index: 0..PARK_DEPTH-1 do
  rule "release parked group"
    index < parkCount & queueCount < QUEUE_DEPTH
  ==>
  begin
    if state[park[index].slot] = Ready then
      PushQueue(park[index]);
      RemovePark(index);
    endif;
  end;
end;

-- Partition gathers the oldest row and reports it done

rule "partition gathers row"
  queueCount > 0
==>
var group: Group;
begin
  group := queue[0];
  assert state[group.slot] = Ready "row gathered from a slot that is not ready";
  assert !isundefined(owner[group.slot]) & owner[group.slot] = group.page "row gathered from a slot owned by another page";
  assert !acknowledged[group.slot] "row gathered after the eviction acknowledge";
  for beat: Beat do
    assert fresh[group.slot][beat] "row gathered before every beat of its fill was written";
    assert !isundefined(data[group.slot][beat].page) & data[group.slot][beat].page = group.page
      "row gathered with data of another page";
    assert data[group.slot][beat].frame = group.frame "row gathered with data of another frame";
  endfor;
  PopQueue();
end;

-- DMA takes the next fetch-port word

rule "DMA takes fetch word"
  fetchCount > 0
==>
var word: FetchWord;
begin
  word := fetch[0];
  switch word.kind
  case PageFetch:
    assert !job[word.slot].active "page fetch for a slot that the DMA is still filling";
    job[word.slot].active := true;
    job[word.slot].page := word.page;
    job[word.slot].frame := word.frame;
    for beat: Beat do
      job[word.slot].sent[beat] := false;
    endfor;
  case Answer:
  case Acknowledge:
    assert ECO = 1 "eviction acknowledge in the base revision";
    assert evictState = Waiting & evictSlot = word.slot "eviction acknowledge that the DMA did not ask for";
    evictState := Acknowledged;
  endswitch;
  PopFetch();
end;

-- DMA sends one beat of a fetch

ruleset slot: Slot; beat: Beat do
  rule "DMA sends fill beat"
    job[slot].active & !fillValid
  ==>
  var word: Word;
  var done: boolean;
  begin
    if !job[slot].sent[beat] then
      word.page := job[slot].page;
      word.frame := job[slot].frame;
      job[slot].sent[beat] := true;
      done := true;
      for other: Beat do
        done := done & job[slot].sent[other];
      endfor;
      if done then
        ClearJob(job[slot]);
      endif;
      OfferBeat(slot, beat, word);
    endif;
  end;
end;

-- DMA sends a beat of a fetch it held before the reset

ruleset slot: Slot; beat: Beat do
  rule "DMA sends stray beat"
    stray[slot].active & !fillValid
    & (FAULT = FAULT_LATE_STRAY | !allocatedSinceReset)
  ==>
  var word: Word;
  var done: boolean;
  begin
    if !stray[slot].sent[beat] then
      word.page := stray[slot].page;
      word.frame := stray[slot].frame;
      stray[slot].sent[beat] := true;
      done := true;
      for other: Beat do
        done := done & stray[slot].sent[other];
      endfor;
      if done then
        ClearJob(stray[slot]);
      endif;
      OfferBeat(slot, beat, word);
    endif;
  end;
end;

ruleset slot: Slot do
  rule "DMA drops stray fetch"
    stray[slot].active
  ==>
  begin
    ClearJob(stray[slot]);
  end;
end;

-- Partition writes a beat, the last one makes the slot ready

rule "partition writes fill beat"
  fillValid
==>
var entry: FillBeat;
begin
  entry := fill;
  assert state[entry.slot] = Filling "fill beat written to a slot that is not filling";
  assert Queued(entry.slot) = 0 "fill beat written while rows of the slot are queued";
  data[entry.slot][entry.beat] := entry.data;
  fresh[entry.slot][entry.beat] := true;
  if entry.last then
    state[entry.slot] := Ready;
    fetchOpen[owner[entry.slot]] := false;
  endif;
  undefine fill;
  fillValid := false;
end;

-- Eviction, ECO revision only. The DMA may evict a slot at any time, also
-- while it is still sending the beats of the slot's fill, which it then
-- completes.

ruleset slot: Slot do
  rule "DMA evicts slot"
    ECO = 1 & evictState = Idle
  ==>
  begin
    assert !evicting[slot] "evict for a slot that is already evicting";
    evicting[slot] := true;
    evictState := Waiting;
    evictSlot := slot;
  end;
end;

ruleset slot: Slot do
  rule "unit acknowledges eviction"
    ECO = 1 & evicting[slot] & !acknowledged[slot] & fetchCount < FETCH_DEPTH
    & InFlight(slot) = 0 & Parked(slot) = 0
    & (FAULT != FAULT_ACK_WAITS_STALLED | !HeadStalledOn(slot))
  ==>
  var word: FetchWord;
  begin
    assert state[slot] != Filling "eviction acknowledged while the slot is filling";
    acknowledged[slot] := true;
    undefine word;
    word.kind := Acknowledge;
    word.slot := slot;
    PushFetch(word);
  end;
end;

-- DMA reuses the slot after the acknowledge, so its beats carry foreign data
rule "DMA reuses evicted slot"
  ECO = 1 & evictState = Acknowledged & !reused & !fillValid
==>
var word: Word;
begin
  reused := true;
  undefine word;
  if FAULT = FAULT_RELEASE_KEEPS_OWNER & state[evictSlot] != Filling then
    data[evictSlot][0] := word;
  else
    OfferBeat(evictSlot, 0, word);
  endif;
end;

rule "DMA releases slot"
  ECO = 1 & evictState = Acknowledged
==>
begin
  assert evicting[evictSlot] & acknowledged[evictSlot] "release for a slot that is not evicted";
  evicting[evictSlot] := false;
  acknowledged[evictSlot] := false;
  if FAULT != FAULT_RELEASE_KEEPS_OWNER then
    state[evictSlot] := Empty;
    undefine owner[evictSlot];
  endif;
  evictState := Idle;
  undefine evictSlot;
  reused := false;
end;

-- Reset abandons every register but keeps the memories

rule "reset"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  for slot: Slot do
    if FAULT = FAULT_RESET_READY then
      state[slot] := Ready;
    else
      state[slot] := Empty;
    endif;
    beats[slot] := 0;
    evicting[slot] := false;
    acknowledged[slot] := false;
    if job[slot].active then
      stray[slot] := job[slot];
    endif;
    ClearJob(job[slot]);
  endfor;
  pointer := 0;
  for i := 0 to INTAKE_DEPTH - 1 do
    undefine intake[i];
  endfor;
  intakeCount := 0;
  for i := 0 to PARK_DEPTH - 1 do
    undefine park[i];
  endfor;
  parkCount := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    undefine queue[i];
  endfor;
  queueCount := 0;
  for i := 0 to FETCH_DEPTH - 1 do
    undefine fetch[i];
  endfor;
  fetchCount := 0;
  undefine fill;
  fillValid := false;
  evictState := Idle;
  undefine evictSlot;
  reused := false;

  -- Packets not yet taken effect are lost, so the host reads the table back
  for page: Page do
    shadow[page].valid := table[page].valid;
    shadow[page].frame := table[page].frame;
    fetchOpen[page] := false;
  endfor;
  allocatedSinceReset := false;
end;

-- Properties

invariant "a filling slot has an owner"
  forall slot: Slot do
    state[slot] = Filling -> !isundefined(owner[slot])
  endforall;

liveness "every accepted index is delivered or dropped and every eviction ends"
  CHECK_LIVENESS = 0
  | (intakeCount = 0 & parkCount = 0 & queueCount = 0 & evictState = Idle);
