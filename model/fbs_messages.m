-- Messages between the fault streams, fbs, one copy-engine port and the neighbour

const
  UPGRADE: true;
  ENGINES: 2;
  PAGES: 2;
  TAGS: 2;
  CAPACITY: 2;
  CREDIT_MAX: 3;
  QUEUE_SLOTS: 2;
  TAG_QUEUE: 2;
  REPLAY_FIFO: 2;
  XFER_CODE: 1;
  RESETS: UPGRADE ? 1 : 2;
  LOOKUPS: ENGINES * PAGES;
  HELD: 2 * TAGS;
  DRAIN_BEFORE_ENABLE: true;
  ENABLE_WHILE_ENABLED: false;
  ISSUED_RECORD: true;
  HELD_KEEPS_TAG: true;
  ONE_UPGRADE_AT_A_TIME: true;
  FIRST_HELD_ONLY: true;
  SINGLE_PAGE_UPGRADE: true;

type
  Engine: scalarset(ENGINES);
  Page: 0..PAGES-1;
  Tag: 0..TAGS-1;
  Mask: array [Engine] of boolean;

  FaultState: enum {Idle, Accepted};
  TagState: enum {TagFree, TagOpen, TagQueued, TagIssued, TagDone, TagWalking};
  EntryState: enum {InFlight, Upgrade, Held};
  PageView: enum {Unmapped, Migrating, MappedReadOnly, MappedWritable};

  Run: record
    first: Page;
    count: 1..PAGES;
    writable: boolean;
  end;

  Lookup: record
    engine: Engine;
    page: Page;
    write: boolean;
  end;

  TableEntry: record
    valid: boolean;
    tag: Tag;
    engines: Mask;
    state: EntryState;
    writable: boolean;
  end;

  Descriptor: record
    tag: Tag;
    run: Run;
    upgrade: boolean;
  end;

  Replay: record
    page: Page;
    engines: Mask;
  end;

var
  -- block
  inReset: boolean;
  enabled: boolean;
  enablePending: boolean;
  lookups: array [0..LOOKUPS-1] of Lookup;
  lookupCount: 0..LOOKUPS;
  retryWaiting: boolean;
  retryWoken: boolean;
  table: array [Page] of TableEntry;
  openValid: boolean;
  openTag: Tag;
  openRun: Run;
  tagState: array [Tag] of TagState;
  issued: array [Tag] of boolean;
  tracker: array [Tag] of Run;
  queue: array [0..QUEUE_SLOTS-1] of Descriptor;
  queueCount: 0..QUEUE_SLOTS;
  reserved: 0..QUEUE_SLOTS;
  credits: 0..CREDIT_MAX;
  tagQueue: array [0..TAG_QUEUE-1] of Tag;
  tagCount: 0..TAG_QUEUE;
  walkActive: boolean;
  walkTag: Tag;
  walkRun: Run;
  walkIndex: 0..PAGES-1;
  walkHeld: boolean;
  walkHeldPage: Page;
  walkUpgradeCleared: boolean;
  replays: array [0..REPLAY_FIFO-1] of Replay;
  replayCount: 0..REPLAY_FIFO;

  -- fault streams, copy engine and neighbour
  fault: array [Engine] of array [Page] of FaultState;
  faultWrite: array [Engine] of array [Page] of boolean;
  engineHeld: array [0..HELD-1] of Descriptor;
  engineCount: 0..HELD;
  creditPulses: 0..HELD;
  neighbourHeld: array [0..HELD-1] of Descriptor;
  neighbourCount: 0..HELD;
  mapDoneValid: boolean;
  mapDoneTag: Tag;
  view: array [Page] of PageView;
  resets: 0..RESETS;

  -- bookkeeping for the checks
  runOfTag: array [Tag] of Run;
  upgrading: array [Tag] of boolean;
  slotHeld: array [Page] of boolean;

-- Functions

function inRun(run: Run; page: Page): boolean;
begin
  return page >= run.first & page < run.first + run.count;
end;

function blockOf(page: Page): Page;
begin
  return page - (page % (1 << XFER_CODE));
end;

function freeTagExists(): boolean;
begin
  return exists t: Tag do tagState[t] = TagFree end;
end;

function environmentDrained(): boolean;
begin
  return engineCount = 0 & creditPulses = 0 & neighbourCount = 0 & !mapDoneValid;
end;

function tagOutside(t: Tag): boolean;
begin
  return (exists i: 0..HELD-1 do i < engineCount & engineHeld[i].tag = t end)
       | (exists i: 0..HELD-1 do i < neighbourCount & neighbourHeld[i].tag = t end)
       | (mapDoneValid & mapDoneTag = t);
end;

function upgradeOutstanding(): boolean;
begin
  return (exists i: 0..QUEUE_SLOTS-1 do i < queueCount & queue[i].upgrade end)
       | (exists i: 0..HELD-1 do i < engineCount & engineHeld[i].upgrade end);
end;

function inUpgradingRun(p: Page): boolean;
begin
  return exists t: Tag do upgrading[t] & inRun(runOfTag[t], p) end;
end;

function heldPages(t: Tag): 0..PAGES;
var
  n: 0..PAGES;
begin
  n := 0;
  for p: Page do
    if table[p].valid then
      if table[p].tag = t & table[p].state = Held then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function slotsHeld(): 0..PAGES;
var
  n: 0..PAGES;
begin
  n := 0;
  for p: Page do
    if slotHeld[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure wakeRetry();
begin
  if retryWaiting then
    retryWoken := true;
  end;
end;

procedure popLookup();
begin
  for i := 0 to LOOKUPS-1 do
    if i + 1 < lookupCount then
      lookups[i] := lookups[i+1];
    end;
  end;
  undefine lookups[lookupCount-1];
  lookupCount := lookupCount - 1;
end;

procedure enqueue(d: Descriptor);
begin
  assert queueCount < QUEUE_SLOTS "descriptor queue overflow";
  queue[queueCount] := d;
  queueCount := queueCount + 1;
end;

procedure cutOpenRun();
var
  d: Descriptor;
begin
  d.tag := openTag;
  d.run := openRun;
  d.upgrade := false;
  enqueue(d);
  tagState[openTag] := TagQueued;
  openValid := false;
  undefine openTag;
  undefine openRun;
end;

procedure freeEntry(p: Page);
begin
  table[p].valid := false;
  undefine table[p].tag;
  undefine table[p].engines;
  undefine table[p].state;
  undefine table[p].writable;
end;

procedure endWalk();
begin
  walkActive := false;
  undefine walkTag;
  undefine walkRun;
  undefine walkIndex;
  walkHeld := false;
  undefine walkHeldPage;
  walkUpgradeCleared := false;
end;

procedure clearBlock();
begin
  enabled := false;
  undefine lookups;
  lookupCount := 0;
  retryWaiting := false;
  retryWoken := false;
  for p: Page do
    freeEntry(p);
    slotHeld[p] := false;
  end;
  openValid := false;
  undefine openTag;
  undefine openRun;
  for t: Tag do
    tagState[t] := TagFree;
    issued[t] := false;
    upgrading[t] := false;
  end;
  undefine tracker;
  undefine runOfTag;
  undefine queue;
  queueCount := 0;
  reserved := 0;
  credits := 0;
  undefine tagQueue;
  tagCount := 0;
  endWalk();
  undefine replays;
  replayCount := 0;
end;

procedure clearEnvironment();
begin
  undefine engineHeld;
  engineCount := 0;
  creditPulses := 0;
  undefine neighbourHeld;
  neighbourCount := 0;
  mapDoneValid := false;
  undefine mapDoneTag;
end;

procedure loseFaults();
begin
  for e: Engine do
    for p: Page do
      fault[e][p] := Idle;
      undefine faultWrite[e][p];
    end;
  end;
end;

startstate
begin
  clearBlock();
  clearEnvironment();
  inReset := false;
  enablePending := false;
  loseFaults();
  for p: Page do
    view[p] := Unmapped;
  end;
  resets := 0;
end;

-- Fault streams

ruleset e: Engine; p: Page; write: boolean do
  rule "fault taken"
    !inReset & fault[e][p] = Idle & lookupCount < LOOKUPS & (UPGRADE | !write)
  ==>
  begin
    fault[e][p] := Accepted;
    faultWrite[e][p] := write;
    lookups[lookupCount].engine := e;
    lookups[lookupCount].page := p;
    lookups[lookupCount].write := write;
    lookupCount := lookupCount + 1;
  end;
end;

-- Table decision for the oldest sorted entry

rule "sorted entry decided"
  !inReset & lookupCount > 0 & (!retryWaiting | retryWoken)
==>
var
  e: Engine;
  p: Page;
  write: boolean;
  t: Tag;
begin
  e := lookups[0].engine;
  p := lookups[0].page;
  write := lookups[0].write;

  -- A write to a page of the open run comes from a later batch, since a
  -- write in the same batch merges with the read that allocated the page
  if write & table[p].valid & openValid then
    if table[p].tag = openTag then
      cutOpenRun();
    end;
  end;

  if table[p].valid & write & table[p].state = InFlight & !table[p].writable then
    if reserved < QUEUE_SLOTS then
      table[p].state := Upgrade;
      table[p].engines[e] := true;
      reserved := reserved + 1;
      slotHeld[p] := true;
      cover "upgrade: write attaches to a read-only page" true;
      popLookup();
      retryWaiting := false;
      retryWoken := false;
    else
      cover "upgrade: write sent back for want of a slot" true;
      retryWaiting := true;
      retryWoken := false;
    end;

  elsif table[p].valid then
    table[p].engines[e] := true;
    popLookup();
    retryWaiting := false;
    retryWoken := false;

  elsif openValid & p = openRun.first + openRun.count & blockOf(p) = blockOf(openRun.first)
        & write = openRun.writable then
    table[p].valid := true;
    table[p].tag := openTag;
    for f: Engine do
      table[p].engines[f] := (f = e);
    end;
    table[p].state := InFlight;
    table[p].writable := write;
    openRun.count := openRun.count + 1;
    runOfTag[openTag] := openRun;
    cover "run of two pages" true;
    popLookup();
    retryWaiting := false;
    retryWoken := false;

  elsif freeTagExists() & reserved < QUEUE_SLOTS then
    if openValid then
      cutOpenRun();
    end;
    t := 0;
    while tagState[t] != TagFree do
      t := t + 1;
    end;
    assert tagState[t] = TagFree "run opens on a tag in use";
    cover "upgrade: released page allocates while its run waits for an upgrade" inUpgradingRun(p);
    tagState[t] := TagOpen;
    openValid := true;
    openTag := t;
    openRun.first := p;
    openRun.count := 1;
    openRun.writable := write;
    runOfTag[t] := openRun;
    reserved := reserved + 1;
    table[p].valid := true;
    table[p].tag := t;
    for f: Engine do
      table[p].engines[f] := (f = e);
    end;
    table[p].state := InFlight;
    table[p].writable := write;
    popLookup();
    retryWaiting := false;
    retryWoken := false;

  else
    retryWaiting := true;
    retryWoken := false;
  end;
end;

-- End of batch cuts the open run

rule "batch ends"
  !inReset & openValid & !retryWaiting
==>
begin
  cutOpenRun();
end;

-- Issue and credits

rule "descriptor issued"
  !inReset & enabled & credits > 0 & queueCount > 0
==>
var
  d: Descriptor;
begin
  d := queue[0];
  for i := 0 to QUEUE_SLOTS-1 do
    if i + 1 < queueCount then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[queueCount-1];
  queueCount := queueCount - 1;
  reserved := reserved - 1;
  credits := credits - 1;
  assert !tagOutside(d.tag) "tag issued while an older run of that tag is outside the block";
  assert tagState[d.tag] = TagQueued "descriptor issues for a tag that is not queued";
  tagState[d.tag] := TagIssued;
  issued[d.tag] := true;
  if d.upgrade then
    cover "upgrade: descriptor issued" true;
  else
    tracker[d.tag] := d.run;
  end;
  wakeRetry();

  assert engineCount < CAPACITY "copy engine receives a descriptor without a credit";
  cover "issue after a core reset alone" resets > 0 & (exists p: Page do view[p] = MappedReadOnly end);
  for p: Page do
    if inRun(d.run, p) then
      assert view[p] != Migrating "page in two migrations at once";
      if d.upgrade then
        assert table[p].valid & table[p].tag = d.tag & table[p].state = Held
          "upgrade covers a page that is not held under its tag";
      end;
      view[p] := Migrating;
    end;
  end;
  engineHeld[engineCount] := d;
  engineCount := engineCount + 1;
end;

rule "copy engine finishes"
  engineCount > 0
==>
begin
  assert neighbourCount < HELD "neighbour overflow";
  neighbourHeld[neighbourCount] := engineHeld[0];
  neighbourCount := neighbourCount + 1;
  for i := 0 to HELD-1 do
    if i + 1 < engineCount then
      engineHeld[i] := engineHeld[i+1];
    end;
  end;
  undefine engineHeld[engineCount-1];
  engineCount := engineCount - 1;
  creditPulses := creditPulses + 1;
end;

rule "credit pulse"
  creditPulses > 0
==>
begin
  creditPulses := creditPulses - 1;
  if !inReset & enabled & credits < CREDIT_MAX then
    credits := credits + 1;
  else
    cover "credit pulse ignored" true;
  end;
end;

-- Neighbour and map-done

ruleset i: 0..HELD-1 do
  rule "neighbour offers map-done"
    i < neighbourCount & !mapDoneValid
  ==>
  begin
    for p: Page do
      if inRun(neighbourHeld[i].run, p) then
        view[p] := neighbourHeld[i].run.writable ? MappedWritable : MappedReadOnly;
      end;
    end;
    mapDoneValid := true;
    mapDoneTag := neighbourHeld[i].tag;
    for j := 0 to HELD-1 do
      if j >= i & j + 1 < neighbourCount then
        neighbourHeld[j] := neighbourHeld[j+1];
      end;
    end;
    undefine neighbourHeld[neighbourCount-1];
    neighbourCount := neighbourCount - 1;
  end;
end;

rule "map-done taken"
  !inReset & mapDoneValid & tagCount < TAG_QUEUE
==>
begin
  if issued[mapDoneTag] | (!ISSUED_RECORD & tagState[mapDoneTag] != TagFree) then
    assert tagState[mapDoneTag] = TagIssued "map-done kept for a tag whose descriptor has not issued";
    issued[mapDoneTag] := false;
    tagState[mapDoneTag] := TagDone;
    tagQueue[tagCount] := mapDoneTag;
    tagCount := tagCount + 1;
  else
    cover "map-done dropped" true;
  end;
  mapDoneValid := false;
  undefine mapDoneTag;
end;

-- Replay walk

rule "walk starts"
  !inReset & !walkActive & tagCount > 0
==>
begin
  walkActive := true;
  walkTag := tagQueue[0];
  walkRun := tracker[walkTag];
  walkIndex := 0;
  walkHeld := false;
  walkUpgradeCleared := false;
  tagState[walkTag] := TagWalking;
  for i := 0 to TAG_QUEUE-1 do
    if i + 1 < tagCount then
      tagQueue[i] := tagQueue[i+1];
    end;
  end;
  undefine tagQueue[tagCount-1];
  tagCount := tagCount - 1;
end;

rule "clear decided"
  !inReset & walkActive & replayCount < REPLAY_FIFO
==>
var
  p: Page;
  frees: boolean;
  holds: boolean;
  d: Descriptor;
begin
  p := walkRun.first + walkIndex;
  frees := false;
  holds := false;

  if table[p].valid & table[p].tag = walkTag then
    switch table[p].state
    case InFlight:
      frees := true;
    case Upgrade:
      holds := true;
    case Held:
      if walkUpgradeCleared & FIRST_HELD_ONLY then
        holds := true;
      else
        frees := true;
        walkUpgradeCleared := true;
        cover "upgrade: held page replayed after its upgrade" true;
      end;
    endswitch;
  else
    assert UPGRADE & upgrading[walkTag] "clear finds no entry of its page under its tag";
    cover "upgrade: clear of a released page" true;
  end;

  if frees then
    assert view[p] = MappedReadOnly | view[p] = MappedWritable "replay before the page's migration completed";
    for e: Engine do
      if table[p].engines[e] & fault[e][p] = Accepted then
        assert !faultWrite[e][p] | view[p] = MappedWritable "write fault replayed onto a read-only mapping";
      end;
    end;
    replays[replayCount].page := p;
    replays[replayCount].engines := table[p].engines;
    replayCount := replayCount + 1;
    freeEntry(p);
  elsif holds then
    cover "upgrade: page held in a run of two pages" walkRun.count > 1;
    table[p].state := Held;
    if !walkHeld then
      walkHeld := true;
      walkHeldPage := p;
    end;
  end;
  wakeRetry();

  if walkIndex + 1 = walkRun.count then
    if walkHeld then
      cover "upgrade: queued by the walk of an upgrade" upgrading[walkTag];
      cover "upgrade: two pages of one run held" heldPages(walkTag) > 1;
      for q: Page do
        if table[q].valid & table[q].tag = walkTag
           & (q = walkHeldPage | !ONE_UPGRADE_AT_A_TIME) then
          d.tag := walkTag;
          if SINGLE_PAGE_UPGRADE then
            d.run.first := q;
            d.run.count := 1;
          else
            d.run := walkRun;
          end;
          d.run.writable := true;
          d.upgrade := true;
          enqueue(d);
          slotHeld[q] := false;
        end;
      end;
    end;
    if walkHeld & HELD_KEEPS_TAG then
      upgrading[walkTag] := true;
      tagState[walkTag] := TagQueued;
    else
      tagState[walkTag] := TagFree;
      upgrading[walkTag] := false;
      undefine tracker[walkTag];
      undefine runOfTag[walkTag];
    end;
    endWalk();
  else
    walkIndex := walkIndex + 1;
  end;
end;

rule "replay taken"
  !inReset & replayCount > 0
==>
var
  r: Replay;
begin
  r := replays[0];
  for i := 0 to REPLAY_FIFO-1 do
    if i + 1 < replayCount then
      replays[i] := replays[i+1];
    end;
  end;
  undefine replays[replayCount-1];
  replayCount := replayCount - 1;
  for e: Engine do
    if r.engines[e] then
      assert fault[e][r.page] = Accepted "replay of a fault that is not outstanding";
      fault[e][r.page] := Idle;
      undefine faultWrite[e][r.page];
    end;
  end;
end;

-- Resets and enable

rule "core reset alone"
  resets < RESETS
==>
begin
  cover "upgrade: core reset with an upgrade outstanding" upgradeOutstanding();
  resets := resets + 1;
  inReset := true;
  clearBlock();
  loseFaults();
end;

rule "core reset with the copy engine and neighbour"
  resets < RESETS
==>
begin
  resets := resets + 1;
  inReset := true;
  clearBlock();
  clearEnvironment();
  loseFaults();
  for p: Page do
    if view[p] = Migrating then
      view[p] := Unmapped;
    end;
  end;
end;

rule "table initialized"
  inReset
==>
begin
  inReset := false;
end;

-- The enable command crosses from the register side and survives a core reset

rule "software writes enable"
  !enablePending
  & ((!enabled & (!DRAIN_BEFORE_ENABLE | environmentDrained())) | (ENABLE_WHILE_ENABLED & enabled))
==>
begin
  enablePending := true;
end;

rule "enable command taken"
  !inReset & enablePending
==>
begin
  enablePending := false;
  if !enabled then
    cover "enable after a core reset" resets > 0;
    enabled := true;
    credits := CAPACITY;
  end;
end;

-- Properties

invariant "table entry under a free tag"
  forall p: Page do
    table[p].valid -> tagState[table[p].tag] != TagFree
  end;

invariant "table entry outside its tag's run"
  forall p: Page do
    table[p].valid -> inRun(runOfTag[table[p].tag], p)
  end;

invariant "page of a run not in the table"
  forall t: Tag do
    ((tagState[t] = TagIssued | tagState[t] = TagDone) & !upgrading[t])
      -> forall p: Page do inRun(tracker[t], p) -> (table[p].valid & table[p].tag = t) end
  end;

invariant "page of an upgrading run neither held nor released"
  forall p: Page do
    (table[p].valid & upgrading[table[p].tag]) -> table[p].state = Held
  end;

invariant "issued record disagrees with the tag pool"
  forall t: Tag do
    issued[t] = (tagState[t] = TagIssued)
  end;

invariant "reserved slots miscounted"
  reserved = queueCount + (openValid ? 1 : 0) + slotsHeld();

liveness "every accepted fault is replayed"
  forall e: Engine do
    forall p: Page do
      fault[e][p] = Idle
    end
  end;

liveness "every tag returns to the pool"
  forall t: Tag do
    tagState[t] = TagFree
  end;
