-- Table pipeline T0 to T2 over the ways of one set, cycle by cycle

const
  UPGRADE: true;
  WAYS: 2;
  PAGES: UPGRADE ? 3 : 4;
  ENGINES: UPGRADE ? 4 : 5;
  TAGS: 2;
  RUN_PAGES: UPGRADE ? 2 : 1;
  SMALL_POOL: !UPGRADE;
  REPLAY_STALLS: !UPGRADE;
  QUEUE_SLOTS: 2;
  RETRY: 3;
  REPLAY_FIFO: 2;
  TAG_QUEUE: 2;
  PENDING_UPDATES: 2;
  SEARCH_AFTER_WRITE: true;
  WAKE_IN_SEND_BACK_CYCLE: false;
  UPGRADE_SLOT: true;
  HOLD_ON_WRITE_JOIN: true;
  CLEAR_FREES_JOINS: true;
  UPGRADE_CLEARED_PER_WALK: true;
  CLEAR_SKIP_RETURNS: true;
  YOUNGEST_STATE: true;
  HOLD_WRITES_STATE: true;
  FIRST_PLACE_JOINS: false;

type
  Way: 0..WAYS-1;
  Page: scalarset(PAGES);
  Engine: scalarset(ENGINES);
  Tag: 0..TAGS-1;
  RunIndex: 0..RUN_PAGES-1;
  Mask: array [Engine] of boolean;

  Kind: enum {Bubble, Sorted, ClearLookup};
  Where: enum {Idle, InPipe, InTable};
  TagState: enum {TagFree, TagOpen, TagQueued, TagIssued, TagWalking};
  EntryState: enum {InFlight, Upgrade, Held};

  Entry: record
    busy: boolean;
    page: Page;
    tag: Tag;
    engines: Mask;
    state: EntryState;
    writable: boolean;
  end;

  -- A way as the set compare registers it: busy, holding the lookup's page,
  -- and the entry only when it holds that page
  ReadWay: record
    unknown: boolean;
    busy: boolean;
    match: boolean;
    entry: Entry;
  end;

  Lookup: record
    kind: Kind;
    page: Page;
    engine: Engine;
    write: boolean;
    tag: Tag;
    last: boolean;
    joined: boolean;
  end;

  Update: record
    valid: boolean;
    allocation: boolean;
    way: Way;
    entry: Entry;
  end;

  Run: record
    count: 1..RUN_PAGES;
    pages: array [RunIndex] of Page;
    writable: boolean;
  end;

var
  ways: array [Way] of Entry;

  t1: Lookup;
  t1Read: array [Way] of ReadWay;
  t2: Lookup;
  t2Compare: array [Way] of ReadWay;
  pending1: Update;
  pending2: Update;

  retry: array [0..RETRY-1] of Lookup;
  retryCount: 0..RETRY;
  retryWoken: boolean;
  drainEnable: boolean;

  tagState: array [Tag] of TagState;
  tracker: array [Tag] of Run;
  openValid: boolean;
  openTag: Tag;
  readyValid: boolean;
  readyTag: Tag;
  reservedSlots: 0..QUEUE_SLOTS;
  slotLimit: 1..QUEUE_SLOTS;
  tagLimit: 1..TAGS;
  upgradePage: array [Tag] of Page;

  walkTags: array [0..TAG_QUEUE-1] of Tag;
  walkCount: 0..TAG_QUEUE;
  walkValid: boolean;
  walkTag: Tag;
  walkNext: RunIndex;
  replayReserved: 0..REPLAY_FIFO;
  replayFilled: 0..REPLAY_FIFO;

  upgradeCleared: boolean;
  passHeld: boolean;
  heldPage: Page;

  -- bookkeeping for the checks
  where: array [Engine] of Where;
  wherePage: array [Engine] of Page;
  writeFault: array [Engine] of boolean;
  migrating: array [Page] of boolean;
  upgrading: array [Tag] of boolean;
  released: array [Tag] of array [RunIndex] of boolean;

-- Functions

procedure makeBubble(var l: Lookup);
begin
  l.kind := Bubble;
  undefine l.page;
  undefine l.engine;
  undefine l.write;
  undefine l.tag;
  undefine l.last;
  undefine l.joined;
end;

procedure makeFree(var e: Entry);
begin
  e.busy := false;
  undefine e.page;
  undefine e.tag;
  undefine e.engines;
  undefine e.state;
  undefine e.writable;
end;

procedure makeNoUpdate(var u: Update);
begin
  u.valid := false;
  undefine u.allocation;
  undefine u.way;
  undefine u.entry;
end;

function unjoinedSorted(l: Lookup): boolean;
begin
  return l.kind = Sorted & !l.joined;
end;

function compare(e: Entry; p: Page): ReadWay;
var
  r: ReadWay;
begin
  r.unknown := false;
  r.busy := e.busy;
  r.match := e.busy & e.page = p;
  if r.match then
    r.entry := e;
  else
    undefine r.entry;
  end;
  return r;
end;

-- A way as the decision sees it: youngest pending update first
function effective(w: Way; p: Page): ReadWay;
begin
  if pending1.valid & pending1.way = w then
    return compare(pending1.entry, p);
  end;
  if PENDING_UPDATES = 2 & pending2.valid & pending2.way = w then
    return compare(pending2.entry, p);
  end;
  assert !t2Compare[w].unknown "decision reads a row written in its read cycle without a pending update";
  return t2Compare[w];
end;

-- State of the hit taken without the youngest pending update
function olderState(w: Way; youngest: EntryState): EntryState;
begin
  if pending2.valid & pending2.way = w & pending2.entry.busy then
    return pending2.entry.state;
  end;
  if !t2Compare[w].unknown & t2Compare[w].match then
    return t2Compare[w].entry.state;
  end;
  return youngest;
end;

procedure searchReady();
begin
  readyValid := false;
  undefine readyTag;
  for t: Tag do
    if !readyValid & t < tagLimit & tagState[t] = TagFree then
      readyValid := true;
      readyTag := t;
    end;
  end;
end;

function runIndexOf(t: Tag; p: Page): RunIndex;
var
  found: RunIndex;
begin
  undefine found;
  for i: RunIndex do
    if i < tracker[t].count then
      if tracker[t].pages[i] = p then
        found := i;
      end;
    end;
  end;
  return found;
end;

function inRunOf(t: Tag; p: Page): boolean;
begin
  return exists i: RunIndex do i < tracker[t].count & tracker[t].pages[i] = p end;
end;

function inUpgradingRun(p: Page): boolean;
begin
  return exists t: Tag do upgrading[t] & inRunOf(t, p) end;
end;

function someReleased(t: Tag): boolean;
begin
  return exists i: RunIndex do i < tracker[t].count & released[t][i] end;
end;

function firstPlaceWrite(p: Page; fromRetry: boolean): boolean;
begin
  return retryCount > 0 & !fromRetry & retry[0].page = p & retry[0].write;
end;

function queuedDescriptors(): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if tagState[t] = TagOpen | tagState[t] = TagQueued then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure freeTag(t: Tag);
begin
  tagState[t] := TagFree;
  undefine tracker[t];
  undefine upgradePage[t];
  upgrading[t] := false;
  undefine released[t];
end;

-- The queue has one or two slots and the pool one or two tags for this set's
-- runs, so that each reason for a send-back and two allocations in
-- consecutive cycles can all be reached
ruleset slots: 1..QUEUE_SLOTS; tags: (SMALL_POOL ? 1 : TAGS)..TAGS do
startstate
begin
  slotLimit := slots;
  tagLimit := tags;
  for w: Way do
    makeFree(ways[w]);
    undefine t1Read[w];
    undefine t2Compare[w];
  end;
  makeBubble(t1);
  makeBubble(t2);
  makeNoUpdate(pending1);
  makeNoUpdate(pending2);
  undefine retry;
  retryCount := 0;
  retryWoken := false;
  drainEnable := true;
  for t: Tag do
    freeTag(t);
  end;
  openValid := false;
  undefine openTag;
  readyValid := true;
  readyTag := 0;
  reservedSlots := 0;
  undefine walkTags;
  walkCount := 0;
  walkValid := false;
  undefine walkTag;
  undefine walkNext;
  replayReserved := 0;
  replayFilled := 0;
  upgradeCleared := false;
  passHeld := false;
  undefine heldPage;
  for e: Engine do
    where[e] := Idle;
  end;
  undefine wherePage;
  undefine writeFault;
  for p: Page do
    migrating[p] := false;
  end;
end;
end;

-- One core_clk cycle. The inputs are the sort array's entry 0 (a bubble when
-- none is offered), one scheduler event (eventTag, the issue of a queued
-- descriptor or the map-done of an issued one, TAGS for none), rp_ready and
-- whether an allocation in T2 continues the open run.

function eventAllowed(eventTag: 0..TAGS): boolean;
begin
  return eventTag = TAGS
       | tagState[eventTag] = TagOpen | tagState[eventTag] = TagQueued
       | (tagState[eventTag] = TagIssued & walkCount < TAG_QUEUE);
end;

-- An open run of one page that T2 may continue
function extendable(): boolean;
begin
  return RUN_PAGES > 1 & unjoinedSorted(t2) & openValid & tracker[openTag].count < RUN_PAGES;
end;

procedure join(e: Engine);
begin
  assert where[e] = InPipe "joined lookup is not waiting";
  where[e] := Idle;
  undefine wherePage[e];
  undefine writeFault[e];
end;

procedure cycle(drain: Lookup; eventTag: 0..TAGS; replayTaken: boolean; extend: boolean);
  var
    t0: Lookup;
    t0Read: array [Way] of ReadWay;
    fromRetry: boolean;
    update: Update;
    view: array [Way] of ReadWay;
    hit: boolean;
    hitWay: Way;
    hitState: EntryState;
    freeFound: boolean;
    freeWay: Way;
    sentBack: array [0..RETRY-1] of Lookup;
    sentCount: 0..RETRY;
    keep: array [0..RETRY-1] of Lookup;
    keepCount: 0..RETRY;
    clearDecided: boolean;
    sendBack: boolean;
    issued: boolean;
    searchedValid: boolean;
    searchedTag: Tag;
    joinWrite: boolean;
    holds: boolean;
    frees: boolean;
    readOnly: boolean;
    slotFree: boolean;
    e: Engine;
    p: Page;
    t: Tag;
  begin
    makeNoUpdate(update);
    clearDecided := false;
    sendBack := false;
    fromRetry := false;
    slotFree := reservedSlots < slotLimit;

    -- Free-tag search over the map as it stands at the start of the cycle
    searchedValid := false;
    for u: Tag do
      if !searchedValid & u < tagLimit & tagState[u] = TagFree then
        searchedValid := true;
        searchedTag := u;
      end;
    end;

    -- T0 selects a lookup: retry buffer, then drain, then a clear
    if retryCount > 0 & retryWoken then
      t0 := retry[0];
      fromRetry := true;
      for k := 0 to RETRY-1 do
        if k + 1 < retryCount then
          retry[k] := retry[k+1];
        end;
      end;
      undefine retry[retryCount-1];
      retryCount := retryCount - 1;
    elsif drainEnable & drain.kind = Sorted then
      t0 := drain;
      where[drain.engine] := InPipe;
      writeFault[drain.engine] := drain.write;
    elsif (walkValid | walkCount > 0) & replayReserved < REPLAY_FIFO then
      if !walkValid then
        walkValid := true;
        walkTag := walkTags[0];
        walkNext := 0;
        for k := 0 to TAG_QUEUE-1 do
          if k + 1 < walkCount then
            walkTags[k] := walkTags[k+1];
          end;
        end;
        undefine walkTags[walkCount-1];
        walkCount := walkCount - 1;
      end;
      t0.kind := ClearLookup;
      t0.tag := walkTag;
      t0.page := tracker[walkTag].pages[walkNext];
      t0.last := walkNext + 1 = tracker[walkTag].count;
      undefine t0.engine;
      undefine t0.write;
      undefine t0.joined;
      replayReserved := replayReserved + 1;
      if t0.last then
        walkValid := false;
        undefine walkTag;
        undefine walkNext;
      else
        walkNext := walkNext + 1;
      end;
    else
      makeBubble(t0);
    end;

    -- T2 decides
    if t2.kind != Bubble & !(t2.kind = Sorted & t2.joined) then
      p := t2.page;
      for w: Way do
        view[w] := effective(w, p);
      end;
      cover "older pending update covers an unknown read"
        exists w: Way do t2Compare[w].unknown end;
      cover "clear in the cycle after a clear"
        t2.kind = ClearLookup & pending1.valid & !pending1.entry.busy;
      cover "younger pending update covers a stale read"
        pending1.valid & !t2Compare[pending1.way].unknown;
      hit := false;
      freeFound := false;
      for w: Way do
        if view[w].busy then
          if view[w].match then
            assert !hit "page in two ways of its set";
            hit := true;
            hitWay := w;
          end;
        elsif !freeFound then
          freeFound := true;
          freeWay := w;
        end;
      end;
      if hit then
        hitState := view[hitWay].entry.state;
        if !YOUNGEST_STATE then
          hitState := olderState(hitWay, hitState);
        end;
      end;

      if t2.kind = ClearLookup then
        assert replayReserved > 0 "clear decided without a replay place";
        clearDecided := true;

        -- Writes among the lookups that a freeing clear would join
        joinWrite := false;
        if unjoinedSorted(t1) & t1.page = p & t1.write then
          joinWrite := true;
        end;
        if unjoinedSorted(t0) & t0.page = p & t0.write then
          joinWrite := true;
        end;
        for k := 0 to RETRY-1 do
          if k < retryCount & (k > 0 | fromRetry | !UPGRADE | FIRST_PLACE_JOINS) then
            if retry[k].page = p & retry[k].write then
              joinWrite := true;
            end;
          end;
        end;

        -- Hold, free or skip by the state found
        holds := false;
        frees := false;
        readOnly := false;
        if !hit then
          assert UPGRADE "clear finds no entry of its page";
        elsif view[hitWay].entry.tag != t2.tag then
          assert UPGRADE "clear finds its page under another tag";
        end;
        if hit then
          if view[hitWay].entry.tag = t2.tag then
            if !UPGRADE then
              frees := true;
            else
              switch hitState
              case InFlight:
                readOnly := !view[hitWay].entry.writable;
                if readOnly & joinWrite & HOLD_ON_WRITE_JOIN & slotFree then
                  holds := true;
                  if UPGRADE_SLOT then
                    reservedSlots := reservedSlots + 1;
                  end;
                  cover "upgrade: write behind a clear holds the page" true;
                else
                  frees := true;
                  cover "upgrade: write joins a read-only replay for want of a slot" readOnly & joinWrite;
                end;
              case Upgrade:
                holds := true;
              case Held:
                if upgradeCleared then
                  holds := true;
                  cover "upgrade: held page stays held after another is freed" true;
                else
                  frees := true;
                  upgradeCleared := true;
                  cover "upgrade: held page freed after its upgrade" true;
                end;
              endswitch;
            end;
          end;
        end;
        if !frees & !holds then
          assert released[t2.tag][runIndexOf(t2.tag, p)] "clear skips a page that was not released";
          cover "upgrade: clear of a released page" true;
          cover "upgrade: clear of a released page now in another run" hit;
        end;

        -- Replay of the page's engines
        if frees then
          for f: Engine do
            if view[hitWay].entry.engines[f] then
              assert where[f] = InTable & wherePage[f] = p "replayed engine is not held by the page";
              assert !(UPGRADE & readOnly & writeFault[f]) "write fault replayed onto a read-only mapping";
              where[f] := Idle;
              undefine wherePage[f];
              undefine writeFault[f];
            end;
          end;
        end;

        -- Look-ahead joins over T1, T0 and the retry buffer
        if frees | (!CLEAR_FREES_JOINS & hit) then
          if unjoinedSorted(t1) & t1.page = p then
            assert frees "joined fault gets no replay";
            assert !(UPGRADE & readOnly & t1.write & (!joinWrite | slotFree))
              "write fault replayed onto a read-only mapping";
            join(t1.engine);
            t1.joined := true;
            cover "join of the lookup in T1" true;
          end;
          if unjoinedSorted(t0) & t0.page = p then
            assert frees "joined fault gets no replay";
            assert !(UPGRADE & readOnly & t0.write & (!joinWrite | slotFree))
              "write fault replayed onto a read-only mapping";
            join(t0.engine);
            t0.joined := true;
            cover "join of the lookup in T0" true;
          end;
          keepCount := 0;
          undefine keep;
          for k := 0 to RETRY-1 do
            if k < retryCount then
              if retry[k].page = p & (k > 0 | fromRetry | !UPGRADE | FIRST_PLACE_JOINS) then
                assert frees "joined fault gets no replay";
                assert !(UPGRADE & readOnly & retry[k].write & (!joinWrite | slotFree))
                  "write fault replayed onto a read-only mapping";
                assert k > 0 | fromRetry | FIRST_PLACE_JOINS "clear meets the first place of the retry buffer";
                join(retry[k].engine);
                cover "join of a waiting retry entry" true;
              else
                keep[keepCount] := retry[k];
                keepCount := keepCount + 1;
              end;
            end;
          end;
          retry := keep;
          retryCount := keepCount;
        end;
        cover "upgrade: clear of the page of a write waiting in the first retry place" firstPlaceWrite(p, fromRetry);

        -- Table update and replay place
        if frees then
          update.valid := true;
          update.allocation := false;
          update.way := hitWay;
          makeFree(update.entry);
          migrating[p] := false;
          released[t2.tag][runIndexOf(t2.tag, p)] := true;
          replayFilled := replayFilled + 1;
        else
          if CLEAR_SKIP_RETURNS then
            replayReserved := replayReserved - 1;
          end;
          if holds & HOLD_WRITES_STATE then
            update.valid := true;
            update.allocation := false;
            update.way := hitWay;
            update.entry := view[hitWay].entry;
            update.entry.state := Held;
          end;
          if holds then
            if !passHeld then
              passHeld := true;
              heldPage := p;
            end;
          end;
        end;

        -- End of the walk: free the tag, or queue the upgrade of the lowest held page
        if t2.last then
          if upgrading[t2.tag] then
            assert released[t2.tag][runIndexOf(t2.tag, upgradePage[t2.tag])]
              "upgrade map-done does not replay its page";
          end;
          if passHeld then
            cover "upgrade: queued by the walk of an upgrade" upgrading[t2.tag];
            cover "upgrade: walk holds one page and frees another" someReleased(t2.tag);
            tagState[t2.tag] := TagQueued;
            upgrading[t2.tag] := true;
            upgradePage[t2.tag] := heldPage;
            assert queuedDescriptors() <= slotLimit "descriptor queue overflow";
          else
            freeTag(t2.tag);
          end;
          passHeld := false;
          undefine heldPage;
          if UPGRADE_CLEARED_PER_WALK then
            upgradeCleared := false;
          end;
        end;

      elsif hit then
        e := t2.engine;
        assert where[e] = InPipe "attached lookup is not waiting";
        if UPGRADE & t2.write & hitState = InFlight & !view[hitWay].entry.writable & !slotFree then
          -- Blocked: sent back below like an entry that cannot allocate
          sendBack := true;
        else
          update.valid := true;
          update.allocation := false;
          update.way := hitWay;
          update.entry := view[hitWay].entry;
          update.entry.engines[e] := true;
          if UPGRADE & t2.write & hitState = InFlight & !view[hitWay].entry.writable then
            update.entry.state := Upgrade;
            if UPGRADE_SLOT then
              reservedSlots := reservedSlots + 1;
            end;
            cover "upgrade: write attaches to a read-only page" true;
          end;
          cover "upgrade: attach to a held page" hitState = Held;
          where[e] := InTable;
          wherePage[e] := p;
        end;

      elsif freeFound & extend & extendable() & tracker[openTag].writable = t2.write then
        e := t2.engine;
        assert where[e] = InPipe "allocating lookup is not waiting";
        assert !migrating[p] "page in two migrations at once";
        t := openTag;
        update.valid := true;
        update.allocation := true;
        update.way := freeWay;
        update.entry.busy := true;
        update.entry.page := p;
        update.entry.tag := t;
        for f: Engine do
          update.entry.engines[f] := (f = e);
        end;
        update.entry.state := InFlight;
        update.entry.writable := t2.write;
        where[e] := InTable;
        wherePage[e] := p;
        migrating[p] := true;
        tracker[t].pages[tracker[t].count] := p;
        released[t][tracker[t].count] := false;
        tracker[t].count := tracker[t].count + 1;
        cover "upgrade: run of two pages" true;

      elsif freeFound & readyValid & slotFree then
        e := t2.engine;
        assert where[e] = InPipe "allocating lookup is not waiting";
        assert !migrating[p] "page in two migrations at once";
        assert tagState[readyTag] = TagFree "tag in two runs";
        t := readyTag;
        update.valid := true;
        update.allocation := true;
        update.way := freeWay;
        update.entry.busy := true;
        update.entry.page := p;
        update.entry.tag := t;
        for f: Engine do
          update.entry.engines[f] := (f = e);
        end;
        update.entry.state := InFlight;
        update.entry.writable := t2.write;
        where[e] := InTable;
        wherePage[e] := p;
        migrating[p] := true;
        cover "allocation in the cycle after an allocation" pending1.valid & pending1.allocation;
        cover "upgrade: released page allocates while its run waits for an upgrade" inUpgradingRun(p);
        if openValid then
          tagState[openTag] := TagQueued;
        end;
        tagState[t] := TagOpen;
        openValid := true;
        openTag := t;
        tracker[t].count := 1;
        undefine tracker[t].pages;
        tracker[t].pages[0] := p;
        tracker[t].writable := t2.write;
        released[t][0] := false;
        reservedSlots := reservedSlots + 1;

      else
        sendBack := true;
        cover "send back for a full set" !freeFound;
        cover "send back for want of a tag" freeFound & !readyValid;
        cover "send back for want of a queue slot" freeFound & readyValid;
      end;

      -- Send back the entry and the unjoined sorted entries in T1 and T0
      if sendBack then
        cover "upgrade: write sent back for want of a slot" hit;
        undefine sentBack;
        sentBack[0] := t2;
        sentCount := 1;
        if unjoinedSorted(t1) then
          sentBack[sentCount] := t1;
          sentCount := sentCount + 1;
          makeBubble(t1);
        end;
        if unjoinedSorted(t0) then
          assert sentCount < RETRY "retry buffer overflow";
          sentBack[sentCount] := t0;
          sentCount := sentCount + 1;
          makeBubble(t0);
        end;
        for k := 0 to RETRY-1 do
          if k < retryCount then
            assert sentCount < RETRY "retry buffer overflow";
            sentBack[sentCount] := retry[k];
            sentCount := sentCount + 1;
          end;
        end;
        cover "send back of three entries" sentCount = RETRY;
        retry := sentBack;
        retryCount := sentCount;
      end;
    end;

    -- Scheduler and walk events of this cycle
    issued := false;
    if eventTag < TAGS then
      t := eventTag;
      if tagState[t] = TagOpen | tagState[t] = TagQueued then
        if tagState[t] = TagOpen then
          openValid := false;
          undefine openTag;
        end;
        if upgrading[t] then
          p := upgradePage[t];
          cover "upgrade: descriptor issued" true;
          assert exists w: Way do ways[w].busy & ways[w].page = p & ways[w].tag = t
            & ways[w].state = Held end "upgrade covers a page that is not held under its tag";
        end;
        assert reservedSlots > 0 "slot counter underflows at issue";
        tagState[t] := TagIssued;
        reservedSlots := reservedSlots - 1;
        issued := true;
      else
        tagState[t] := TagWalking;
        walkTags[walkCount] := t;
        walkCount := walkCount + 1;
      end;
    end;
    if replayTaken then
      replayFilled := replayFilled - 1;
      replayReserved := replayReserved - 1;
    end;

    -- Retry wake-up: a clear decided, a tag freed or a descriptor issued
    if sendBack then
      retryWoken := WAKE_IN_SEND_BACK_CYCLE & issued;
    elsif clearDecided | issued then
      retryWoken := true;
    end;
    if retryCount = 0 then
      retryWoken := false;
    end;

    -- Ready tag for the next cycle
    if SEARCH_AFTER_WRITE then
      searchReady();
    else
      readyValid := searchedValid;
      if searchedValid then
        readyTag := searchedTag;
      else
        undefine readyTag;
      end;
    end;

    -- Read at the end of T0: a way written at this edge reads unknown
    undefine t0Read;
    if t0.kind != Bubble & !(t0.kind = Sorted & t0.joined) then
      for w: Way do
        if update.valid & update.way = w then
          t0Read[w].unknown := true;
        else
          t0Read[w] := compare(ways[w], t0.page);
        end;
      end;
    end;

    -- Write port
    if update.valid then
      ways[update.way] := update.entry;
    end;

    -- Advance
    t2 := t1;
    t2Compare := t1Read;
    t1 := t0;
    t1Read := t0Read;
    if t2.kind = Bubble | (t2.kind = Sorted & t2.joined) then
      undefine t2Compare;
    end;
    if PENDING_UPDATES = 2 then
      pending2 := pending1;
    end;
    pending1 := update;
    drainEnable := retryCount = 0;
  end;

-- Idle engines are alike, so the entry drained takes the first of them
function idleEngine(): Engine;
var
  found: boolean;
  e: Engine;
begin
  found := false;
  undefine e;
  for f: Engine do
    if !found & where[f] = Idle then
      found := true;
      e := f;
    end;
  end;
  return e;
end;

ruleset p: Page; write: boolean; eventTag: 0..TAGS; replayTaken: boolean; extend: boolean do
  rule "cycle with an entry drained"
    (exists f: Engine do where[f] = Idle end) & drainEnable & !(retryCount > 0 & retryWoken)
    & (UPGRADE | !write) & (!extend | extendable())
    & eventAllowed(eventTag) & (replayTaken ? replayFilled > 0 : (REPLAY_STALLS | replayFilled = 0))
  ==>
  var
    drain: Lookup;
  begin
    drain.kind := Sorted;
    drain.page := p;
    drain.engine := idleEngine();
    drain.write := write;
    undefine drain.tag;
    undefine drain.last;
    drain.joined := false;
    cycle(drain, eventTag, replayTaken, extend);
  end;
end;

ruleset eventTag: 0..TAGS; replayTaken: boolean; extend: boolean do
  rule "cycle without an entry drained"
    (!extend | extendable())
    & eventAllowed(eventTag) & (replayTaken ? replayFilled > 0 : (REPLAY_STALLS | replayFilled = 0))
  ==>
  var
    drain: Lookup;
  begin
    makeBubble(drain);
    cycle(drain, eventTag, replayTaken, extend);
  end;
end;

-- Properties

assume "at most one of the queue and the pool below the ways"
  slotLimit = QUEUE_SLOTS | tagLimit = TAGS;

invariant "page in two ways of its set"
  forall v: Way do
    forall w: Way do
      (v != w & ways[v].busy & ways[w].busy) -> ways[v].page != ways[w].page
    end
  end;

invariant "retry buffer holds a joined or unsorted lookup"
  forall k: 0..RETRY-1 do
    k < retryCount -> (retry[k].kind = Sorted & !retry[k].joined)
  end;

invariant "replay place reserved without a clear or a replay"
  replayReserved = replayFilled + (t1.kind = ClearLookup ? 1 : 0) + (t2.kind = ClearLookup ? 1 : 0);

invariant "page of an upgrading run neither held nor released"
  forall w: Way do
    (ways[w].busy & upgrading[ways[w].tag]) -> ways[w].state = Held
  end;

liveness "every accepted fault is replayed"
  forall e: Engine do
    where[e] = Idle
  end;
