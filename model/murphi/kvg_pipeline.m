-- KVG translation pipeline

const
  PAGE_COUNT: 3;
  SLOT_COUNT: 2;
  BEAT_COUNT: 2;
  FRAME_COUNT: 2;
  WINDOW_DEPTH: 1;
  PARK_DEPTH: 2;
  QUEUE_DEPTH: 1;
  FETCH_DEPTH: 1;
  REPLAY_DEPTH: 2;
  RESET_BUDGET: 0;
  WRITE_BUDGET: 1;

  -- FAULT selects a broken rule (0 for none)
  FAULT: 0;

  -- CHECK_LIVENESS 0 leaves only the safety properties, for runs too large for the liveness pass
  CHECK_LIVENESS: 1;

  -- broken rules
  FAULT_COUNT_FROM_READ: 1;
  FAULT_RELEASE_ON_CHANGE: 2;
  FAULT_NO_REPLAY: 3;
  FAULT_PARK_CHECK_AT_ISSUE: 4;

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

  -- valid and frame are the expected entry for a lookup, the new one for a write
  PacketKind: enum { Lookup, TableWrite };
  Packet: record
    kind: PacketKind;
    page: Page;
    valid: boolean;
    frame: Frame;
  end;

  -- Block-table read at edge 2
  ReadStage: record
    valid: boolean;
    packet: Packet;
    entry: Entry;
  end;

  -- Slot-state read at edge 3
  SlotStage: record
    valid: boolean;
    packet: Packet;
    entry: Entry;
    owner: Page;
  end;

  -- Decision register at edge 4
  Decision: record
    valid: boolean;
    packet: Packet;
    entry: Entry;
    result: Result;
  end;

  Group: record
    slot: Slot;
    page: Page;
    frame: Frame;
  end;

  Parked: record
    group: Group;
    woken: boolean;
  end;

  FetchWord: record
    slot: Slot;
    page: Page;
    frame: Frame;
  end;

  FillWrite: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
    data: Word;
    last: boolean;
  end;

  FillDone: record
    valid: boolean;
    slot: Slot;
  end;

  Job: record
    active: boolean;
    page: Page;
    frame: Frame;
    sent: array [Beat] of boolean;
  end;

  HostAction: enum { Quiet, SendLookup, WriteInvalid, WriteFrame };
  BeatChoice: 0..SLOT_COUNT;

var
  -- memories kept through reset
  table: array [Page] of Entry;
  owner: array [Slot] of Page;
  data: array [Slot] of array [Beat] of Word;

  -- translation
  window: array [0..WINDOW_DEPTH-1] of Packet;
  windowCount: 0..WINDOW_DEPTH;
  replay: array [0..REPLAY_DEPTH-1] of Packet;
  replayCount: 0..REPLAY_DEPTH;
  readStage: ReadStage;
  slotStage: SlotStage;
  decision: Decision;
  pointer: Slot;

  -- slot manager
  state: array [Slot] of SlotState;
  beats: array [Slot] of BeatCount;

  -- parking buffer, distributor and partition
  park: array [0..PARK_DEPTH-1] of Parked;
  parkCount: 0..PARK_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of Group;
  queueCount: 0..QUEUE_DEPTH;

  -- fetch and fill ports
  fetch: array [0..FETCH_DEPTH-1] of FetchWord;
  fetchCount: 0..FETCH_DEPTH;
  fillWrite: FillWrite;
  fillDone: FillDone;

  -- DMA and host
  job: array [Slot] of Job;
  stray: array [Slot] of Job;
  shadow: array [Page] of Entry;

  -- checker state
  fresh: array [Slot] of array [Beat] of boolean;
  fetchOpen: array [Page] of boolean;
  allocatedSinceReset: boolean;
  resetsLeft: 0..RESET_BUDGET;
  writesLeft: 0..WRITE_BUDGET;

-- Helpers

procedure ClearJob(var target: Job);
begin
  undefine target;
  target.active := false;
end;

procedure ClearRead();
begin
  undefine readStage;
  readStage.valid := false;
end;

procedure ClearSlotStage();
begin
  undefine slotStage;
  slotStage.valid := false;
end;

procedure ClearDecision();
begin
  undefine decision;
  decision.valid := false;
end;

procedure ClearFill();
begin
  undefine fillWrite;
  fillWrite.valid := false;
  undefine fillDone;
  fillDone.valid := false;
end;

procedure PushReplay(packet: Packet);
begin
  assert replayCount < REPLAY_DEPTH "replay buffer overflow";
  replay[replayCount] := packet;
  replayCount := replayCount + 1;
end;

function ParkedOn(slot: Slot): 0..PARK_DEPTH;
var count: 0..PARK_DEPTH;
begin
  count := 0;
  for i := 0 to PARK_DEPTH - 1 do
    if i < parkCount then
      if park[i].group.slot = slot then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function QueuedOn(slot: Slot): 0..QUEUE_DEPTH;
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

function Names(entry: Entry; slot: Slot): boolean;
begin
  return entry.valid & entry.resident & entry.slot = slot;
end;

-- Lookups still in translation that name the slot, counted only by the broken rule
function ReadingOn(slot: Slot): 0..3;
var count: 0..3;
begin
  count := 0;
  if readStage.valid then
    if Names(readStage.entry, slot) then
      count := count + 1;
    endif;
  endif;
  if slotStage.valid then
    if Names(slotStage.entry, slot) then
      count := count + 1;
    endif;
  endif;
  if decision.valid then
    if Names(decision.entry, slot) then
      count := count + 1;
    endif;
  endif;
  return count;
end;

function Allocatable(slot: Slot): boolean;
begin
  if state[slot] = Filling | ParkedOn(slot) > 0 | QueuedOn(slot) > 0 then
    return false;
  endif;
  if FAULT = FAULT_COUNT_FROM_READ & ReadingOn(slot) > 0 then
    return false;
  endif;
  return true;
end;

procedure CheckGather(group: Group);
begin
  assert state[group.slot] = Ready "row gathered from a slot that is not ready";
  assert !isundefined(owner[group.slot]) & owner[group.slot] = group.page
    "row gathered from a slot owned by another page";
  for beat: Beat do
    assert fresh[group.slot][beat] "row gathered before every beat of its fill was written";
    assert !isundefined(data[group.slot][beat].page) & data[group.slot][beat].page = group.page
      "row gathered with data of another page";
    assert data[group.slot][beat].frame = group.frame "row gathered with data of another frame";
  endfor;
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
    ClearJob(job[slot]);
    ClearJob(stray[slot]);
  endfor;
  windowCount := 0;
  replayCount := 0;
  ClearRead();
  ClearSlotStage();
  ClearDecision();
  pointer := 0;
  parkCount := 0;
  queueCount := 0;
  fetchCount := 0;
  ClearFill();
  allocatedSinceReset := false;
  resetsLeft := RESET_BUDGET;
  writesLeft := WRITE_BUDGET;
end;

-- One clock edge
--
-- Every block reads the registers as they stood before the edge. The blocks are
-- ordered from the partition back to the window so that each register is read
-- before it is written.

ruleset action: HostAction; page: Page; take: boolean; beatSlot: BeatChoice; beat: Beat; gather: boolean do
  rule "clock"
    (action = SendLookup -> windowCount < WINDOW_DEPTH)
    & ((action = WriteInvalid | action = WriteFrame) -> (windowCount < WINDOW_DEPTH & writesLeft > 0))
    & (take -> fetchCount > 0)
    & (beatSlot = SLOT_COUNT -> beat = 0)
    & (gather -> queueCount > 0)
  ==>
  var oldState: array [Slot] of SlotState;
  var oldOwner: array [Slot] of Page;
  var group: Group;
  var word: Word;
  var packet: Packet;
  var entry: Entry;
  var result: Result;
  var released: boolean;
  var allocated: boolean;
  var flush: boolean;
  var busy: boolean;
  var parkWasFull: boolean;
  var done: boolean;
  var found: boolean;
  var popped: boolean;
  begin
    oldState := state;
    oldOwner := owner;
    parkWasFull := parkCount = PARK_DEPTH;
    busy := readStage.valid | slotStage.valid | decision.valid | replayCount > 0;

    -- Gather one row in the partition
    if gather then
      CheckGather(queue[0]);
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < queueCount then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queueCount := queueCount - 1;
      undefine queue[queueCount];
    endif;

    -- Complete a fill; the broken rule wakes only the groups parked now
    if fillDone.valid then
      assert oldState[fillDone.slot] = Filling "fill completed on a slot that is not filling";
      state[fillDone.slot] := Ready;
      fetchOpen[owner[fillDone.slot]] := false;
      for i := 0 to PARK_DEPTH - 1 do
        if i < parkCount & FAULT = FAULT_RELEASE_ON_CHANGE then
          if park[i].group.slot = fillDone.slot then
            park[i].woken := true;
          endif;
        endif;
      endfor;
    endif;

    -- Write the registered fill beat in the partition
    undefine fillDone;
    fillDone.valid := false;
    if fillWrite.valid then
      assert oldState[fillWrite.slot] = Filling "fill beat written to a slot that is not filling";
      assert QueuedOn(fillWrite.slot) = 0 "fill beat written while rows of the slot are queued";
      data[fillWrite.slot][fillWrite.beat] := fillWrite.data;
      fresh[fillWrite.slot][fillWrite.beat] := true;
      if fillWrite.last then
        fillDone.valid := true;
        fillDone.slot := fillWrite.slot;
      endif;
    endif;

    -- Decode a beat on the fill port
    undefine fillWrite;
    fillWrite.valid := false;
    if beatSlot < SLOT_COUNT then
      found := false;
      if job[beatSlot].active then
        if !job[beatSlot].sent[beat] then
          found := true;
          word.page := job[beatSlot].page;
          word.frame := job[beatSlot].frame;
          job[beatSlot].sent[beat] := true;
          done := true;
          for other: Beat do
            done := done & job[beatSlot].sent[other];
          endfor;
          if done then
            ClearJob(job[beatSlot]);
          endif;
        endif;
      endif;
      if !found & stray[beatSlot].active & !allocatedSinceReset then
        if !stray[beatSlot].sent[beat] then
          found := true;
          word.page := stray[beatSlot].page;
          word.frame := stray[beatSlot].frame;
          stray[beatSlot].sent[beat] := true;
        endif;
      endif;

      -- Beats for a slot that is not filling, or past its last, are dropped
      if found & oldState[beatSlot] = Filling & beats[beatSlot] < BEAT_COUNT then
        beats[beatSlot] := beats[beatSlot] + 1;
        fillWrite.valid := true;
        fillWrite.slot := beatSlot;
        fillWrite.beat := beat;
        fillWrite.data := word;
        fillWrite.last := beats[beatSlot] = BEAT_COUNT;
      endif;
    endif;

    -- Release the oldest parked group whose slot is ready
    released := false;
    for i := 0 to PARK_DEPTH - 1 do
      if !released & i < parkCount & queueCount < QUEUE_DEPTH then
        if (FAULT != FAULT_RELEASE_ON_CHANGE & oldState[park[i].group.slot] = Ready)
           | (FAULT = FAULT_RELEASE_ON_CHANGE & park[i].woken) then
          queue[queueCount] := park[i].group;
          queueCount := queueCount + 1;
          for j := 0 to PARK_DEPTH - 1 do
            if j >= i & j + 1 < parkCount then
              park[j] := park[j + 1];
            endif;
          endfor;
          parkCount := parkCount - 1;
          undefine park[parkCount];
          released := true;
        endif;
      endif;
    endfor;

    -- Act on the decision register
    allocated := false;
    if decision.valid then
      group.page := decision.packet.page;
      if decision.packet.valid then
        group.frame := decision.packet.frame;
      endif;
      switch decision.result
      case Drop:
        assert !decision.packet.valid "lookup dropped although its entry was valid when sent";
        ClearDecision();

      case Hit:
        assert decision.packet.valid "lookup hit although its entry was invalid when sent";
        if !released & queueCount < QUEUE_DEPTH then
          group.slot := decision.entry.slot;
          queue[queueCount] := group;
          queueCount := queueCount + 1;
          ClearDecision();
        endif;

      case Pending:
        assert decision.packet.valid "lookup parked although its entry was invalid when sent";
        if parkCount < PARK_DEPTH | FAULT = FAULT_PARK_CHECK_AT_ISSUE then
          assert parkCount < PARK_DEPTH "parking buffer overflow";
          group.slot := decision.entry.slot;
          park[parkCount].group := group;
          park[parkCount].woken := false;
          parkCount := parkCount + 1;
          ClearDecision();
        endif;

      case Miss:
        assert decision.packet.valid "lookup missed although its entry was invalid when sent";

        -- The DMA may take the oldest fetch word at the same edge
        if Allocatable(pointer) & (fetchCount < FETCH_DEPTH | take)
           & (parkCount < PARK_DEPTH | FAULT = FAULT_PARK_CHECK_AT_ISSUE) then
          assert parkCount < PARK_DEPTH "parking buffer overflow";
          assert !fetchOpen[group.page] "second fetch of a page";
          fetchOpen[group.page] := true;
          allocatedSinceReset := true;

          -- Write the block table, the slot-state memory and the slot flip-flops
          table[group.page].resident := true;
          table[group.page].slot := pointer;
          owner[pointer] := group.page;
          state[pointer] := Filling;
          beats[pointer] := 0;
          for b: Beat do
            fresh[pointer][b] := false;
          endfor;

          group.slot := pointer;
          park[parkCount].group := group;
          park[parkCount].woken := false;
          parkCount := parkCount + 1;

          pointer := (pointer + 1) % SLOT_COUNT;
          allocated := true;
          ClearDecision();
        endif;
      endswitch;
    endif;
    flush := allocated & FAULT != FAULT_NO_REPLAY;

    -- DMA takes a fetch word, then the new fetch joins the port
    if take then
      assert !job[fetch[0].slot].active "page fetch for a slot that the DMA is still filling";
      job[fetch[0].slot].active := true;
      job[fetch[0].slot].page := fetch[0].page;
      job[fetch[0].slot].frame := fetch[0].frame;
      for b: Beat do
        job[fetch[0].slot].sent[b] := false;
      endfor;
      for i := 0 to FETCH_DEPTH - 1 do
        if i + 1 < fetchCount then
          fetch[i] := fetch[i + 1];
        endif;
      endfor;
      fetchCount := fetchCount - 1;
      undefine fetch[fetchCount];
    endif;
    if allocated then
      fetch[fetchCount].slot := group.slot;
      fetch[fetchCount].page := group.page;
      fetch[fetchCount].frame := table[group.page].frame;
      fetchCount := fetchCount + 1;
    endif;

    -- Replay both younger lookups after an allocation, oldest first
    if flush then
      if slotStage.valid then
        PushReplay(slotStage.packet);
        ClearSlotStage();
      endif;
      if readStage.valid then
        PushReplay(readStage.packet);
        ClearRead();
      endif;
    endif;

    -- Decide from the slot-state read and the slot flip-flops
    if slotStage.valid & !decision.valid then
      entry := slotStage.entry;
      if !entry.valid then
        result := Drop;
      elsif entry.resident & !isundefined(slotStage.owner)
            & slotStage.owner = slotStage.packet.page
            & oldState[entry.slot] = Ready then
        result := Hit;
      elsif entry.resident & !isundefined(slotStage.owner)
            & slotStage.owner = slotStage.packet.page
            & oldState[entry.slot] = Filling then
        result := Pending;
      else
        result := Miss;
      endif;
      decision.valid := true;
      decision.packet := slotStage.packet;
      decision.entry := entry;
      decision.result := result;
      ClearSlotStage();
    endif;

    -- Read the owner of the slot that the entry names
    if readStage.valid & !slotStage.valid then
      slotStage.valid := true;
      slotStage.packet := readStage.packet;
      slotStage.entry := readStage.entry;
      if isundefined(oldOwner[readStage.entry.slot]) then
        undefine slotStage.owner;
      else
        slotStage.owner := oldOwner[readStage.entry.slot];
      endif;
      ClearRead();
    endif;

    -- Select a replayed lookup, a new lookup or a configuration packet
    if !readStage.valid & !flush & !parkWasFull then
      if replayCount > 0 then
        readStage.valid := true;
        readStage.packet := replay[0];
        readStage.entry := table[replay[0].page];
        for i := 0 to REPLAY_DEPTH - 1 do
          if i + 1 < replayCount then
            replay[i] := replay[i + 1];
          endif;
        endfor;
        replayCount := replayCount - 1;
        undefine replay[replayCount];
      elsif windowCount > 0 then
        packet := window[0];
        popped := false;
        if packet.kind = Lookup then
          readStage.valid := true;
          readStage.packet := packet;
          readStage.entry := table[packet.page];
          popped := true;
        elsif !busy then
          -- Barrier: every older lookup has left translation
          table[packet.page].valid := packet.valid;
          table[packet.page].resident := false;
          table[packet.page].frame := packet.frame;
          fetchOpen[packet.page] := false;
          popped := true;
        endif;
        if popped then
          for i := 0 to WINDOW_DEPTH - 1 do
            if i + 1 < windowCount then
              window[i] := window[i + 1];
            endif;
          endfor;
          windowCount := windowCount - 1;
          undefine window[windowCount];
        endif;
      endif;
    endif;

    -- Host offers a packet to the window
    if action != Quiet then
      packet.page := page;
      switch action
      case SendLookup:
        packet.kind := Lookup;
        packet.valid := shadow[page].valid;
        if shadow[page].valid then
          packet.frame := shadow[page].frame;
        else
          undefine packet.frame;
        endif;
      case WriteInvalid:
        packet.kind := TableWrite;
        packet.valid := false;
        packet.frame := 0;
        writesLeft := writesLeft - 1;
      case WriteFrame:
        packet.kind := TableWrite;
        packet.valid := true;
        packet.frame := (shadow[page].frame + 1) % FRAME_COUNT;
        writesLeft := writesLeft - 1;
      endswitch;
      if packet.kind = TableWrite then
        shadow[page].valid := packet.valid;
        shadow[page].frame := packet.frame;
      endif;
      window[windowCount] := packet;
      windowCount := windowCount + 1;
    endif;
  end;
end;

-- Reset abandons every register but keeps the memories

rule "reset"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  for slot: Slot do
    state[slot] := Empty;
    beats[slot] := 0;
    if job[slot].active then
      stray[slot] := job[slot];
    endif;
    ClearJob(job[slot]);
  endfor;
  for i := 0 to WINDOW_DEPTH - 1 do
    undefine window[i];
  endfor;
  windowCount := 0;
  for i := 0 to REPLAY_DEPTH - 1 do
    undefine replay[i];
  endfor;
  replayCount := 0;
  ClearRead();
  ClearSlotStage();
  ClearDecision();
  pointer := 0;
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
  ClearFill();

  -- Packets not yet taken effect are lost, so the host reads the table back
  for page: Page do
    shadow[page].valid := table[page].valid;
    shadow[page].frame := table[page].frame;
    fetchOpen[page] := false;
  endfor;
  allocatedSinceReset := false;
end;

-- DMA gives up a fetch it held before the reset
ruleset slot: Slot do
  rule "DMA drops stray fetch"
    stray[slot].active
  ==>
  begin
    ClearJob(stray[slot]);
  end;
end;

-- Properties

invariant "a filling slot has an owner"
  forall slot: Slot do
    state[slot] = Filling -> !isundefined(owner[slot])
  endforall;

liveness "every accepted index is delivered or dropped"
  CHECK_LIVENESS = 0
  | (windowCount = 0 & replayCount = 0 & !readStage.valid & !slotStage.valid & !decision.valid
     & parkCount = 0 & queueCount = 0);
