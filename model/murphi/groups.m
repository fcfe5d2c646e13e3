-- SIZES AND FAULT SWITCHES

const
  DIES: 2;
  BUFFERS: 1;                -- unrequested pages that an entry can wait for
  GROUPS: 2;                 -- BUFFERS + 1
  RECORDS: 2;                -- record slots per entry

  IN_ORDER: false;           -- retire only the oldest group
  NO_SUCC_WAIT: false;       -- retire a split group before its successor reports
  LINK_MISSES_REPORT: false; -- a link ignores its tail page's report of the same cycle

type
  Die: 0..DIES-1;
  DieIn: 0..DIES;            -- DIES stands for no event
  Group: 0..GROUPS-1;
  GroupIn: 0..GROUPS;        -- GROUPS stands for no predecessor
  GroupCount: 0..GROUPS;
  Slot: 0..RECORDS-1;
  Count: 0..RECORDS;

  RequestKind: enum { NoRequest, PlainPage, TailPage, TailFirst, HeadAfter };
  RequestForm: 0..9 + 7 * GROUPS;    -- see DecodeRequest
  EventForm: 0..5 * DIES + 4;        -- see the clock rule
  Outcome: enum { OutPending, OutDone, OutFailed };
  SuccOutcome: enum { SuccNone, SuccPending, SuccDone, SuccFailed };

  Entry: record
    used: boolean;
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
    nextWaiting: boolean;    -- successor page not yet requested
    nextFull: boolean;       -- successor page is full
    headWait: boolean;       -- requested ahead of its head page, which is full
    left: array [Slot] of boolean;   -- checker only
  end;

  Claim: record
    valid: boolean;
    granted: boolean;
    group: Group;
  end;

  Token: record
    valid: boolean;
    group: Group;
    slot: Slot;
    last: boolean;
  end;

var
  claim: array [Die] of Claim;
  freeCount: GroupCount;
  entry: array [Group] of Entry;

  buildBusy: boolean;
  buildGroup: Group;
  buildSlot: Count;

  sendBusy: boolean;
  sendGroup: Group;
  sendSlot: Count;
  sendLast: Count;
  readToken: Token;                  -- record SRAM read in flight
  outToken: array [0..1] of Token;   -- output register, then skid entry

  drain: boolean;
  flushing: boolean;                 -- successor pages are closed by FLUSH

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

function UsedCount(): GroupCount;
var n: GroupCount;
begin
  n := 0;
  for g: Group do
    if entry[g].used then n := n + 1; endif;
  endfor;
  return n;
end;

function WaitingLinks(): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for g: Group do
    if entry[g].used then
      if entry[g].nextWaiting then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function HeadWaits(): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for g: Group do
    if entry[g].used then
      if entry[g].headWait then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function LowestFreeEntry(): Group;
begin
  for g: Group do
    if !entry[g].used then return g; endif;
  endfor;
  error "free count above zero with no free entry";
end;

-- A record is due when every page holding its unit was programmed.
function Due(g: Group; k: Slot): boolean;
begin
  if k >= entry[g].count | entry[g].own != OutDone then return false; endif;
  if entry[g].split & k = entry[g].count - 1 then
    return entry[g].succ = SuccDone;
  endif;
  return true;
end;

-- Form 0 is no request, 1 to 4 a page without a tail, each further five a
-- tail page linked to one entry, the next five a tail page requested ahead
-- of its head page, and each further two a split page whose tail page was
-- requested first, linked to that page's entry.
procedure DecodeRequest(form: RequestForm; var kind: RequestKind; var count: Count;
                        var split: boolean; var link: GroupIn);
var v: 0..4;
begin
  if form = 0 then
    kind := NoRequest; count := 0; split := false; link := GROUPS;
  elsif form <= 4 then
    kind := PlainPage; count := 1 + (form - 1) % 2; split := form >= 3; link := GROUPS;
  elsif form < 5 + 5 * GROUPS then
    kind := TailPage;
    link := (form - 5) / 5;
    v := (form - 5) % 5;
    count := (v + 1) / 2;
    split := v = 2 | v = 4;
  elsif form < 10 + 5 * GROUPS then
    kind := TailFirst;
    link := GROUPS;
    v := form - 5 - 5 * GROUPS;
    count := (v + 1) / 2;
    split := v = 2 | v = 4;
  else
    kind := HeadAfter;
    link := (form - 10 - 5 * GROUPS) / 2;
    count := 1 + (form - 10 - 5 * GROUPS) % 2;
    split := true;
  endif;
end;

function RequestAllowed(form: RequestForm; die: Die): boolean;
var kind: RequestKind;
var count: Count;
var split: boolean;
var link: GroupIn;
begin
  if form = 0 then return die = 0; endif;
  if freeCount = 0 | claim[die].valid then return false; endif;
  DecodeRequest(form, kind, count, split, link);
  if kind = PlainPage then
    if drain then return false; endif;
  elsif kind = TailFirst then
    if drain | WaitingLinks() + HeadWaits() >= BUFFERS then return false; endif;
  elsif kind = HeadAfter then
    if !entry[link].used then return false; endif;
    if !entry[link].headWait then return false; endif;
    return true;
  else
    if !entry[link].used then return false; endif;
    if !entry[link].nextWaiting then return false; endif;
    if !entry[link].nextFull then return false; endif;
  endif;
  if split then
    return WaitingLinks() + HeadWaits() - (kind = TailPage ? 1 : 0) < BUFFERS;
  endif;
  return true;
end;

procedure CoreReset();
begin
  for d: Die do
    claim[d].valid := false;
    undefine claim[d].granted; undefine claim[d].group;
  endfor;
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
  drain := false;
  undefine flushing;
end;

-- Event form e carries a grant for die e / 5 (DIES for none) and, by e % 5,
-- no die_done or one for die (e % 5 - 1) / 2 with fail set by its parity.
procedure DecodeEvent(event: EventForm; var grantIn: DieIn; var doneIn: DieIn; var fail: boolean);
var v: 0..4;
begin
  grantIn := event / 5;
  v := event % 5;
  if v = 0 then
    doneIn := DIES; fail := false;
  else
    doneIn := (v - 1) / 2; fail := (v - 1) % 2 = 1;
  endif;
end;

function ChannelAllowed(event: EventForm): boolean;
var grantIn: DieIn;
var doneIn: DieIn;
var fail: boolean;
var g: Group;
begin
  DecodeEvent(event, grantIn, doneIn, fail);
  if grantIn < DIES then
    if claim[grantIn].valid & !claim[grantIn].granted then
      if buildBusy then return false; endif;
    elsif drain then
      return false;
    endif;
  endif;
  if doneIn < DIES then
    if claim[doneIn].valid & claim[doneIn].granted then
      g := claim[doneIn].group;
      if !entry[g].built then return false; endif;
    elsif drain then
      return false;
    endif;
  endif;
  return true;
end;

-- SUCCESSOR PAGES

ruleset g: Group do
  rule "successor page becomes full"
    (!drain | flushing) & entry[g].used & entry[g].nextWaiting & !entry[g].nextFull
  ==>
  begin
    entry[g].nextFull := true;
  end;
end;

-- ONE CLOCK CYCLE
-- Every decision below reads the registers as they stand at the start of the
-- cycle (the copies named Now) and writes the live state. The arbiter's choice
-- comes in as a request input that obeys the eligibility rule.

ruleset form: RequestForm; die: Die; event: EventForm; recReady: boolean do
  rule "clock"
    RequestAllowed(form, die)
    -- the rec_ready level matters only with a record offered
    & (!recReady | outToken[0].valid)
    -- the channel: a grant for a claim waits for an idle builder, a die_done
    -- for a claim waits for its records, strays come only before drain
    & ChannelAllowed(event)
  ==>
  var kind: RequestKind;
  var count: Count;
  var split: boolean;
  var link: GroupIn;
  var grantIn: DieIn;
  var doneIn: DieIn;
  var fail: boolean;
  var claimNow: array [Die] of Claim;
  var entryNow: array [Group] of Entry;
  var readNow: Token;
  var outNow: array [0..1] of Token;
  var buildNow: boolean;
  var sendNow: boolean;
  var freed: GroupCount;
  var allocated: GroupCount;
  var g: Group;
  var p: Group;
  var h: Group;
  var n: Count;
  var found: boolean;
  begin
    DecodeRequest(form, kind, count, split, link);
    DecodeEvent(event, grantIn, doneIn, fail);
    claimNow := claim;
    entryNow := entry;
    readNow := readToken;
    outNow := outToken;
    buildNow := buildBusy;
    sendNow := sendBusy;
    freed := 0;
    allocated := 0;

    -- request
    if kind != NoRequest then
      g := LowestFreeEntry();
      assert !entryNow[g].used "allocated entry is in use";
      claim[die].valid := true;
      claim[die].granted := false;
      claim[die].group := g;
      entry[g].used := true;
      entry[g].die := die;
      entry[g].count := count;
      entry[g].split := split;
      entry[g].built := false;
      entry[g].own := OutPending;
      entry[g].succ := split ? SuccPending : SuccNone;
      entry[g].predValid := kind = TailPage;
      if kind = TailPage then
        entry[g].pred := link;
        entry[link].nextWaiting := false;
        undefine entry[link].nextFull;
      endif;
      entry[g].headWait := kind = TailFirst;
      entry[g].nextWaiting := split & kind != HeadAfter;
      if split & kind != HeadAfter then entry[g].nextFull := false; endif;

      -- The head page takes its tail page's outcome when it is known, also
      -- from a report of this cycle, and otherwise links the tail's entry to
      -- its own.
      if kind = HeadAfter then
        assert entryNow[link].used & entryNow[link].headWait "tail entry gone before its head";
        entry[link].headWait := false;
        if entryNow[link].own != OutPending then
          entry[g].succ := entryNow[link].own = OutFailed ? SuccFailed : SuccDone;
        elsif !LINK_MISSES_REPORT & doneIn < DIES & claimNow[doneIn].valid & claimNow[doneIn].granted
              & claimNow[doneIn].group = link then
          entry[g].succ := fail ? SuccFailed : SuccDone;
        else
          entry[link].predValid := true;
          entry[link].pred := g;
        endif;
      endif;
      entry[g].retired := false;
      if IN_ORDER then entry[g].order := UsedCount() - 1; endif;
      for k: Slot do entry[g].left[k] := false; endfor;
      allocated := 1;
    endif;

    -- grant
    if grantIn < DIES then
      if claimNow[grantIn].valid & !claimNow[grantIn].granted then
        g := claimNow[grantIn].group;
        claim[grantIn].granted := true;
        if entryNow[g].count = 0 then
          entry[g].built := true;
        else
          buildBusy := true;
          buildGroup := g;
          buildSlot := 0;
        endif;
      endif;
    endif;

    -- record builder, one record a cycle
    if buildNow then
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
      endif;
    endif;

    -- output register and skid entry
    if outNow[0].valid & recReady then
      g := outNow[0].group;
      assert entryNow[g].used "record of a free entry";
      assert Due(g, outNow[0].slot) "record released that is not due";
      assert !entryNow[g].left[outNow[0].slot] "record released twice";
      for k: Slot do
        if k < outNow[0].slot & Due(g, k) then
          assert entryNow[g].left[k] "records of an entry out of slot order";
        endif;
      endfor;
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

    -- record read, one a cycle while the output has room
    if sendNow then
      assert entryNow[sendGroup].built "record read before it was written";
      if (outNow[0].valid ? 1 : 0) + (outNow[1].valid ? 1 : 0) + (readNow.valid ? 1 : 0) < 2 then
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
    endif;

    -- retirement, lowest ready index
    if !sendNow then
      found := false;
      for q: Group do
        if !found & entryNow[q].used then
          if entryNow[q].built & !entryNow[q].retired & entryNow[q].own != OutPending
             & (!entryNow[q].split | entryNow[q].succ != SuccPending | NO_SUCC_WAIT)
             & !entryNow[q].headWait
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
        if entryNow[q].used & !entry[q].used then
          for r: Group do
            if entry[r].used then
              if entry[r].order > entryNow[q].order then entry[r].order := entry[r].order - 1; endif;
            endif;
          endfor;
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

-- From here on no new page arrives, no stray event comes and rst_n stays
-- high. Successor pages still close in the form with FLUSH.
ruleset flush: boolean do
  rule "ingress goes quiet"
    !drain
  ==>
  begin
    drain := true;
    flushing := flush;
  end;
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
  return entry[g].used & entry[g].own != OutPending & entry[g].split
    & entry[g].succ = SuccPending & entry[g].nextWaiting & !entry[g].nextFull;
end;

function Settled(): boolean;
begin
  return !buildBusy & !sendBusy & !readToken.valid & !outToken[0].valid
    & (forall g: Group do !entry[g].used | !flushing & Waiting(g) endforall);
end;

liveness "every full page is requested and every group retires"
  !drain | Settled();

-- A settled quiet period ends with new traffic, so only an unsettled state can
-- be stuck.
rule "traffic resumes"
  drain & Settled()
==>
begin
  drain := false;
  undefine flushing;
end;

cover "a quiet stream's split group waits while another group's records leave"
  exists g: Group do
    Waiting(g) & outToken[0].valid & outToken[0].group != g
  endexists;

cover "a tail page's entry waits for its head page with its own outcome known"
  exists g: Group do
    entry[g].used & entry[g].headWait & entry[g].own != OutPending
  endexists;

