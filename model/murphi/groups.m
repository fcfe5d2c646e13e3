-- SIZES AND FAULT SWITCHES

const
  STREAMS: 2;
  DIES: 2;
  BUFFERS: 2;
  GROUPS: 3;                 -- BUFFERS + 1
  RECORDS: 2;                -- record slots per entry
  SEQS: 4;                   -- page sequence numbers, modulo

  IN_ORDER: false;           -- retire only the oldest group
  NO_SUCC_WAIT: false;       -- retire a split group before its successor reports

type
  Stream: 0..STREAMS-1;
  Die: 0..DIES-1;
  DieIn: 0..DIES;            -- DIES stands for no event
  Buf: 0..BUFFERS-1;
  Group: 0..GROUPS-1;
  GroupCount: 0..GROUPS;
  Slot: 0..RECORDS-1;
  Count: 0..RECORDS;
  Seq: 0..SEQS-1;
  Age: 0..BUFFERS-1;

  PageState: enum { PageFree, PageOpen, PageFull, PageClaimed };
  Outcome: enum { OutPending, OutDone, OutFailed };
  SuccOutcome: enum { SuccNone, SuccPending, SuccDone, SuccFailed };

  Page: record
    state: PageState;
    stream: Stream;
    age: Age;
    count: Count;
    split: boolean;
    tail: boolean;
    next: Buf;
    die: Die;
    predValid: boolean;
    pred: Group;
    seq: Seq;
  end;

  Entry: record
    used: boolean;
    stream: Stream;
    die: Die;
    count: Count;
    split: boolean;
    built: boolean;
    own: Outcome;
    succ: SuccOutcome;
    predValid: boolean;
    pred: Group;
    retired: boolean;        -- handed to the output engine or dropped
    order: GroupCount;
    seq: Seq;                -- checker only from here on
    trueSucc: SuccOutcome;
    written: array [Slot] of boolean;
    left: array [Slot] of boolean;
  end;

  Claim: record
    valid: boolean;
    granted: boolean;
    page: Buf;
    group: Group;
  end;

  Token: record
    valid: boolean;
    group: Group;
    slot: Slot;
    last: boolean;
  end;

var
  page: array [Buf] of Page;
  nextSeq: array [Stream] of Seq;
  openValid: array [Stream] of boolean;
  openPage: array [Stream] of Buf;
  dieBusy: array [Die] of boolean;

  claim: array [Die] of Claim;
  rr: Stream;
  freeCount: GroupCount;
  entry: array [Group] of Entry;

  buildBusy: boolean;
  buildGroup: Group;
  buildSlot: Count;

  sendBusy: boolean;
  sendGroup: Group;
  sendSlot: Count;
  sendLast: Count;
  readToken: Token;          -- record SRAM read in flight
  outToken: array [0..1] of Token;   -- output register, then skid entry

  strayCount: 0..1;          -- saturates, only shows that strays happen
  drain: boolean;

-- HELPERS

procedure ClearEntry(g: Group);
begin
  undefine entry[g];
  entry[g].used := false;
end;

procedure ClearToken(var t: Token);
begin
  undefine t;
  t.valid := false;
end;

procedure ClearPage(b: Buf);
begin
  undefine page[b];
  page[b].state := PageFree;
end;

function InPool(b: Buf): boolean;
begin
  return page[b].state != PageFree;
end;

function StreamPages(s: Stream): 0..BUFFERS;
var n: 0..BUFFERS;
begin
  n := 0;
  for b: Buf do
    if InPool(b) then
      if page[b].stream = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure LeaveStream(b: Buf);
begin
  for c: Buf do
    if c != b & InPool(c) then
      if page[c].stream = page[b].stream & page[c].age > page[b].age then
        page[c].age := page[c].age - 1;
      endif;
    endif;
  endfor;
end;

function UsedCount(): GroupCount;
var n: GroupCount;
begin
  n := 0;
  for g: Group do
    if entry[g].used then n := n + 1; endif;
  endfor;
  return n;
end;

function FreeBuffer(): boolean;
begin
  return exists b: Buf do page[b].state = PageFree endexists;
end;

function LowestFreeBuffer(): Buf;
begin
  for b: Buf do
    if page[b].state = PageFree then return b; endif;
  endfor;
  error "no free buffer";
end;

-- A record is due when every page holding its unit was programmed.
function Due(g: Group; k: Slot): boolean;
begin
  if k >= entry[g].count | entry[g].own != OutDone then return false; endif;
  if entry[g].split & k = entry[g].count - 1 then
    return entry[g].trueSucc = SuccDone;
  endif;
  return true;
end;

procedure CoreReset();
begin
  for b: Buf do ClearPage(b); endfor;
  for s: Stream do
    nextSeq[s] := 0;
    openValid[s] := false;
    undefine openPage[s];
  endfor;
  for d: Die do
    claim[d].valid := false;
    undefine claim[d].granted; undefine claim[d].page; undefine claim[d].group;
  endfor;
  rr := 0;
  freeCount := GROUPS;
  for g: Group do ClearEntry(g); endfor;
  buildBusy := false; undefine buildGroup; undefine buildSlot;
  sendBusy := false; undefine sendGroup; undefine sendSlot; undefine sendLast;
  ClearToken(readToken);
  ClearToken(outToken[0]);
  ClearToken(outToken[1]);
end;

startstate "power on"
begin
  CoreReset();
  for d: Die do dieBusy[d] := false; endfor;
  strayCount := 0;
  drain := false;
end;

-- PAGES
-- Page events change only the pool and land between clock edges, so the
-- arbiter sees them in the next cycle as it would a registered input.

ruleset s: Stream do
  rule "stream opens a page"
    !drain & !openValid[s] & FreeBuffer()
  ==>
  var b: Buf;
  begin
    b := LowestFreeBuffer();
    page[b].age := StreamPages(s);
    page[b].state := PageOpen;
    page[b].stream := s;
    page[b].count := 0;
    page[b].tail := false;
    page[b].split := false;
    page[b].predValid := false;
    openValid[s] := true;
    openPage[s] := b;
  end;
end;

ruleset s: Stream; n: Count; split: boolean; d: Die do
  rule "open page becomes full"
    !drain & openValid[s]
    & (n > 0 | page[openPage[s]].tail)
    & (!split | n > 0 & FreeBuffer())
  ==>
  var b: Buf;
  var t: Buf;
  begin
    b := openPage[s];
    page[b].state := PageFull;
    page[b].count := n;
    page[b].split := split;
    page[b].die := d;
    page[b].seq := nextSeq[s];
    nextSeq[s] := (nextSeq[s] + 1) % SEQS;
    if split then
      t := LowestFreeBuffer();
      page[t].age := StreamPages(s);
      page[t].state := PageOpen;
      page[t].stream := s;
      page[t].count := 0;
      page[t].tail := true;
      page[t].split := false;
      page[t].predValid := false;
      page[b].next := t;
      openPage[s] := t;
    else
      openValid[s] := false;
      undefine openPage[s];
    endif;
  end;
end;

ruleset d: Die do
  rule "die_busy changes"
    !drain
  ==>
  begin
    dieBusy[d] := !dieBusy[d];
  end;
end;

-- ARBITER

function Eligible(b: Buf): boolean;
begin
  if page[b].state != PageFull then return false; endif;
  if dieBusy[page[b].die] | claim[page[b].die].valid then return false; endif;
  if freeCount = 0 then return false; endif;
  if page[b].tail & !page[b].predValid then return false; endif;
  return true;
end;

function StreamEligible(s: Stream): boolean;
begin
  return exists b: Buf do Eligible(b) & page[b].stream = s endexists;
end;

function PickedStream(): Stream;
var s: Stream;
begin
  for i: 0..STREAMS-1 do
    s := (rr + i) % STREAMS;
    if StreamEligible(s) then return s; endif;
  endfor;
  return rr;
end;

function Picked(b: Buf): boolean;
begin
  if !Eligible(b) then return false; endif;
  if page[b].stream != PickedStream() then return false; endif;
  return forall c: Buf do
    (Eligible(c) & page[c].stream = page[b].stream) -> page[c].age >= page[b].age
  endforall;
end;

function LowestFreeEntry(): Group;
begin
  for g: Group do
    if !entry[g].used then return g; endif;
  endfor;
  error "free count above zero with no free entry";
end;

-- RECORD QUEUE, ONE CLOCK CYCLE
-- Every decision below reads the registers as they stand at the start of the
-- cycle (the copy "now"), and writes into the live state.

ruleset grantIn: DieIn; doneIn: DieIn; fail: boolean; recReady: boolean do
  rule "clock"
    (doneIn < DIES | !fail)
    & (!drain | grantIn = DIES | claim[grantIn].valid & !claim[grantIn].granted)
    & (!drain | doneIn = DIES | claim[doneIn].valid & claim[doneIn].granted)
    -- a real grant never meets a busy builder, a real die_done never meets its own build
    & (grantIn = DIES | !(claim[grantIn].valid & !claim[grantIn].granted) | !buildBusy)
    & (doneIn = DIES | !(claim[doneIn].valid & claim[doneIn].granted)
       | entry[claim[doneIn].group].built)
  ==>
  var pageNow: array [Buf] of Page;
  var claimNow: array [Die] of Claim;
  var entryNow: array [Group] of Entry;
  var readNow: Token;
  var outNow: array [0..1] of Token;
  var buildNow: boolean;
  var sendNow: boolean;
  var freed: GroupCount;
  var allocated: GroupCount;
  var b: Buf;
  var g: Group;
  var p: Group;
  var h: Group;
  var d: Die;
  var s: Stream;
  var n: Count;
  var found: boolean;
  var outCount: 0..2;
  begin
    pageNow := page;
    claimNow := claim;
    entryNow := entry;
    readNow := readToken;
    outNow := outToken;
    buildNow := buildBusy;
    sendNow := sendBusy;
    freed := 0;
    allocated := 0;

    -- request
    found := false;
    for c: Buf do
      if !found & Picked(c) then found := true; b := c; endif;
    endfor;
    if found then
      d := pageNow[b].die;
      s := pageNow[b].stream;
      g := LowestFreeEntry();
      assert !entryNow[g].used "allocated entry is in use";
      claim[d].valid := true;
      claim[d].granted := false;
      claim[d].page := b;
      claim[d].group := g;
      page[b].state := PageClaimed;
      rr := (s + 1) % STREAMS;
      entry[g].used := true;
      entry[g].stream := s;
      entry[g].die := d;
      entry[g].count := pageNow[b].count;
      entry[g].split := pageNow[b].split;
      entry[g].built := false;
      entry[g].own := OutPending;
      entry[g].succ := pageNow[b].split ? SuccPending : SuccNone;
      entry[g].trueSucc := entry[g].succ;
      entry[g].predValid := pageNow[b].predValid;
      if pageNow[b].predValid then entry[g].pred := pageNow[b].pred; endif;
      entry[g].retired := false;
      entry[g].seq := pageNow[b].seq;
      entry[g].order := IN_ORDER ? UsedCount() - 1 : 0;
      for k: Slot do entry[g].written[k] := false; entry[g].left[k] := false; endfor;
      if pageNow[b].split then
        page[pageNow[b].next].predValid := true;
        page[pageNow[b].next].pred := g;
      endif;
      allocated := 1;
    endif;

    -- grant
    if grantIn < DIES then
      if claimNow[grantIn].valid & !claimNow[grantIn].granted then
        b := claimNow[grantIn].page;
        g := claimNow[grantIn].group;
        claim[grantIn].granted := true;
        undefine claim[grantIn].page;
        LeaveStream(b);
        ClearPage(b);
        if entryNow[g].count = 0 then
          entry[g].built := true;
        else
          buildBusy := true;
          buildGroup := g;
          buildSlot := 0;
        endif;
      elsif strayCount = 0 then
        strayCount := 1;
      endif;
    endif;

    -- record builder
    if buildNow then
      entry[buildGroup].written[buildSlot] := true;
      if buildSlot + 1 = entryNow[buildGroup].count then
        entry[buildGroup].built := true;
        buildBusy := false;
        undefine buildGroup; undefine buildSlot;
      else
        buildSlot := buildSlot + 1;
      endif;
    endif;

    -- die_done
    if doneIn < DIES then
      if claimNow[doneIn].valid & claimNow[doneIn].granted then
        g := claimNow[doneIn].group;
        claim[doneIn].valid := false;
        undefine claim[doneIn].granted; undefine claim[doneIn].group;
        assert entryNow[g].used & entryNow[g].own = OutPending "die_done for an idle entry";
        entry[g].own := fail ? OutFailed : OutDone;
        if entryNow[g].predValid then
          p := entryNow[g].pred;
          assert entryNow[p].used & entryNow[p].split & entryNow[p].succ = SuccPending
            "successor outcome for an entry that does not wait for it";
          entry[p].succ := fail ? SuccFailed : SuccDone;
        endif;
        -- checker: find the predecessor by stream and sequence number
        for q: Group do
          if entryNow[q].used then
            if entryNow[q].stream = entryNow[g].stream & entryNow[q].split
               & (entryNow[q].seq + 1) % SEQS = entryNow[g].seq then
              entry[q].trueSucc := fail ? SuccFailed : SuccDone;
            endif;
          endif;
        endfor;
      elsif strayCount = 0 then
        strayCount := 1;
      endif;
    endif;

    -- output register and skid entry
    outCount := 0;
    if outNow[0].valid then outCount := outCount + 1; endif;
    if outNow[1].valid then outCount := outCount + 1; endif;
    if outNow[0].valid & recReady then
      g := outNow[0].group;
      assert entryNow[g].used "record of a free entry";
      assert entryNow[g].written[outNow[0].slot] "record read before it was written";
      assert Due(g, outNow[0].slot) "record released that is not due";
      assert !entryNow[g].left[outNow[0].slot] "record released twice";
      entry[g].left[outNow[0].slot] := true;
      if outNow[0].last then
        for k: Slot do
          assert !Due(g, k) | entry[g].left[k] "entry freed with a due record unsent";
        endfor;
        ClearEntry(g);
        freed := freed + 1;
      endif;
      outToken[0] := outNow[1];
      ClearToken(outToken[1]);
      outCount := outCount - 1;
    endif;
    if readNow.valid then
      if !outToken[0].valid then
        outToken[0] := readNow;
      else
        assert !outToken[1].valid "skid entry overrun";
        outToken[1] := readNow;
      endif;
      ClearToken(readToken);
    endif;

    -- record read, one per cycle while the output has room
    if sendNow & (outNow[0].valid ? 1 : 0) + (outNow[1].valid ? 1 : 0)
                 + (readNow.valid ? 1 : 0) < 2 then
      readToken.valid := true;
      readToken.group := sendGroup;
      readToken.slot := sendSlot;
      readToken.last := sendSlot + 1 = sendLast;
      if sendSlot + 1 = sendLast then
        sendBusy := false;
        undefine sendGroup; undefine sendSlot; undefine sendLast;
      else
        sendSlot := sendSlot + 1;
      endif;
    endif;

    -- retirement, lowest ready index
    if !sendNow then
      found := false;
      for q: Group do
        if !found & entryNow[q].used then
          if entryNow[q].built & !entryNow[q].retired & entryNow[q].own != OutPending
             & (!entryNow[q].split | entryNow[q].succ != SuccPending | NO_SUCC_WAIT)
             & (!IN_ORDER | entryNow[q].order = 0) then
            found := true;
            h := q;
          endif;
        endif;
      endfor;
      if found then
        entry[h].retired := true;
        n := entryNow[h].count;
        if entryNow[h].own = OutFailed then
          n := 0;
        elsif entryNow[h].split & entryNow[h].succ = SuccFailed then
          n := n - 1;
        endif;
        if n = 0 then
          for k: Slot do
            assert !Due(h, k) "due record dropped";
          endfor;
          ClearEntry(h);
          freed := freed + 1;
        else
          sendBusy := true;
          sendGroup := h;
          sendSlot := 0;
          sendLast := n;
        endif;
      endif;
    endif;

    -- free-entry count
    assert freeCount + freed >= allocated "free count below zero";
    assert freeCount + freed - allocated <= GROUPS "free count above the table";
    freeCount := freeCount + freed - allocated;
    if IN_ORDER then
      for q: Group do
        if entry[q].used & !entryNow[q].used = false then
          if freed > 0 then
            entry[q].order := UsedCount() - 1;
          endif;
        endif;
      endfor;
    endif;
  end;
end;

-- RESET AND DRAIN

rule "core reset"
  !drain
==>
begin
  CoreReset();
end;

-- From here on no page opens or fills, no stray event comes and rst_n stays high.
rule "ingress goes quiet"
  !drain
==>
begin
  drain := true;
  for d: Die do dieBusy[d] := false; endfor;
end;

-- TABLE CHECKS

invariant "free count matches the table"
  freeCount = GROUPS - UsedCount();

invariant "no entry both free and referenced"
  (forall d: Die do claim[d].valid -> entry[claim[d].group].used endforall)
  & (forall g: Group do
       (entry[g].used & entry[g].predValid & entry[g].own = OutPending)
         -> entry[entry[g].pred].used
     endforall)
  & (sendBusy -> entry[sendGroup].used)
  & (buildBusy -> entry[buildGroup].used)
  & (readToken.valid -> entry[readToken.group].used)
  & (outToken[0].valid -> entry[outToken[0].group].used)
  & (outToken[1].valid -> entry[outToken[1].group].used);

invariant "die claimed by at most one entry"
  forall g: Group do
    forall h: Group do
      (g != h & entry[g].used & entry[h].used & entry[g].own = OutPending
       & entry[h].own = OutPending) -> entry[g].die != entry[h].die
    endforall
  endforall;

-- PROGRESS

function Waiting(g: Group): boolean;
begin
  if !entry[g].used | !entry[g].split | entry[g].own = OutPending then return false; endif;
  if entry[g].succ != SuccPending then return false; endif;
  return exists b: Buf do
    page[b].state = PageOpen & page[b].tail & page[b].predValid & page[b].pred = g
  endexists;
end;

function Settled(): boolean;
begin
  return !buildBusy & !sendBusy & !readToken.valid & !outToken[0].valid
    & (forall b: Buf do page[b].state = PageFree | page[b].state = PageOpen endforall)
    & (forall g: Group do !entry[g].used | Waiting(g) endforall);
end;

liveness "every full page is requested and every group retires"
  !drain | Settled();

cover "a quiet stream waits while the other stream's records leave"
  exists g: Group do
    Waiting(g) & outToken[0].valid & entry[outToken[0].group].stream != entry[g].stream
  endexists;
