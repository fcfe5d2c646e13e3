-- SIZES AND FAULT SWITCHES

const
  STREAMS: 2;
  BUFFERS: 3;
  DIES: 2;
  GROUPS: 4;                 -- BUFFERS + 1
  SLOTS: 2;                  -- unit starts per page
  UNITS: 2;                  -- units alive at once

  IN_ORDER: false;           -- retire only the oldest group
  NO_SUCC_WAIT: false;       -- retire a split group before its successor reports
  LINK_AT_GRANT: false;      -- successor link from a per-stream register set at grant
  FREE_AT_DONE: false;       -- last word sent frees the slot whatever its state
  SENDING_AT_GRANT: false;   -- the pool sees a slot as sending from the grant on

type
  Stream: 0..STREAMS-1;
  Buf: scalarset(BUFFERS);
  Die: scalarset(DIES);
  Group: scalarset(GROUPS);
  Unit: scalarset(UNITS);
  Slot: 0..SLOTS-1;
  Count: 0..SLOTS;
  Age: 0..BUFFERS-1;
  Order: 0..GROUPS-1;

  PageState: enum { PageFree, PageFilling, PageFull, PageClaimed, PageSending };
  Outcome: enum { OutPending, OutDone, OutFailed };
  SuccOutcome: enum { SuccNone, SuccPending, SuccDone, SuccFailed };
  UnitKind: enum { UnitInside, UnitFills, UnitCrosses };

  Page: record
    state: PageState;
    stream: Stream;
    age: Age;                -- rank among the stream's pages still in the pool
    starts: Count;
    unit: array [Slot] of Unit;
    tail: boolean;           -- begins with the end of the previous page's last unit
    tailUnit: Unit;
    split: boolean;
    next: Buf;
    prev: Buf;               -- head page of a tail page
    die: Die;
    predValid: boolean;
    pred: Group;
    succValid: boolean;      -- the tail page was requested first
    succ: Group;
  end;

  Entry: record
    used: boolean;
    stream: Stream;
    die: Die;
    granted: boolean;
    count: Count;
    rec: array [Slot] of Unit;
    split: boolean;
    own: Outcome;
    succ: SuccOutcome;
    predValid: boolean;
    pred: Group;
    tail: boolean;
    tailUnit: Unit;
    headWait: boolean;       -- requested ahead of its head page
    order: Order;
  end;

  Claim: record
    valid: boolean;
    granted: boolean;
    page: Buf;
    group: Group;
  end;

  UnitTrack: record
    used: boolean;
    unreported: 0..2;        -- pages holding the unit that have no die_done yet
    failed: boolean;
    slot: Slot;
  end;

var
  page: array [Buf] of Page;
  packerOpen: array [Stream] of boolean;
  packerPage: array [Stream] of Buf;

  inBusy: boolean;
  inStream: Stream;
  inUnit: Unit;
  inKind: UnitKind;
  inCrossed: boolean;
  inTailPage: Buf;

  claim: array [Die] of Claim;
  rr: Stream;
  latestValid: array [Stream] of boolean;
  latest: array [Stream] of Group;

  requested: array [Die] of boolean;
  programming: array [Die] of boolean;
  dieBusy: array [Die] of boolean;

  xferRunning: boolean;
  xferPage: Buf;
  xferDie: Die;
  xferSlotTaken: boolean;    -- the slot was given to a new page during this read
  xferPending: boolean;
  xferNextPage: Buf;
  xferNextDie: Die;

  entry: array [Group] of Entry;
  outBusy: boolean;
  outGroup: Group;
  outIndex: Count;
  outLast: Count;

  track: array [Unit] of UnitTrack;
  drain: boolean;
  flushing: boolean;         -- FLUSH is written during the quiet period

-- HELPERS

procedure FreePage(b: Buf);
begin
  undefine page[b];
  page[b].state := PageFree;
end;

procedure FreeEntry(g: Group);
begin
  if IN_ORDER then
    for h: Group do
      if entry[h].used & entry[h].order > entry[g].order then
        entry[h].order := entry[h].order - 1;
      endif;
    endfor;
  endif;
  undefine entry[g];
  entry[g].used := false;
end;

procedure FreeUnit(u: Unit);
begin
  undefine track[u];
  track[u].used := false;
end;

function InPool(b: Buf): boolean;
begin
  return page[b].state = PageFilling | page[b].state = PageFull | page[b].state = PageClaimed;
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

-- A page leaves the stream's age order at its grant or when it is returned.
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

function UsedEntries(): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for g: Group do
    if entry[g].used then n := n + 1; endif;
  endfor;
  return n;
end;

function Eligible(b: Buf): boolean;
begin
  if page[b].state != PageFull then return false; endif;
  if dieBusy[page[b].die] | claim[page[b].die].valid then return false; endif;
  if UsedEntries() = GROUPS then return false; endif;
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

-- PageSending starts at the grant in this model, but the pool register goes to
-- sending at the read start. A held grant's page must not show as sending,
-- because nothing has read its slot yet.
function ShowsSending(b: Buf): boolean;
begin
  if SENDING_AT_GRANT then return page[b].state = PageSending; endif;
  return page[b].state = PageSending & xferRunning & xferPage = b & !xferSlotTaken;
end;

-- The pool prefers a free slot, and among sending slots the one read first.
function Trailing(b: Buf): boolean;
begin
  if exists c: Buf do page[c].state = PageFree endexists then return false; endif;
  if !ShowsSending(b) then return false; endif;
  if !(xferRunning & xferPage = b) then
    return !(xferRunning & ShowsSending(xferPage));
  endif;
  return true;
end;

function Allocatable(b: Buf): boolean;
begin
  return page[b].state = PageFree | Trailing(b);
end;

-- The grant has copied the records of a sending page into its entry, and the
-- transfer keeps its die, so nothing of the old page stays in the slot.
procedure TakeSlot(b: Buf);
begin
  if xferRunning & xferPage = b & page[b].state = PageSending then
    xferSlotTaken := true;
  endif;
  FreePage(b);
end;

procedure Report(u: Unit; fail: boolean);
begin
  assert track[u].used "die_done for a unit that no longer exists";
  assert track[u].unreported > 0 "second die_done for a page of a unit";
  track[u].unreported := track[u].unreported - 1;
  if fail then track[u].failed := true; endif;
end;

procedure Release(u: Unit; index: Count);
begin
  assert track[u].used "record released twice";
  assert track[u].unreported = 0 "record released before all its pages were programmed";
  assert !track[u].failed "record released for a failed page";
  assert track[u].slot = index "records of a page out of unit order";
  FreeUnit(u);
end;

procedure Drop(u: Unit);
begin
  assert track[u].used "record dropped twice";
  assert track[u].failed "record of a programmed unit dropped";
  FreeUnit(u);
end;

procedure CoreReset();
begin
  for b: Buf do FreePage(b); endfor;
  for s: Stream do
    packerOpen[s] := false;
    undefine packerPage[s];
    latestValid[s] := false;
    undefine latest[s];
  endfor;
  inBusy := false;
  undefine inStream; undefine inUnit; undefine inKind;
  undefine inCrossed; undefine inTailPage;
  for d: Die do
    claim[d].valid := false;
    undefine claim[d].granted; undefine claim[d].page; undefine claim[d].group;
    requested[d] := false;
    programming[d] := false;
  endfor;
  rr := 0;
  xferRunning := false; undefine xferPage; undefine xferDie;
  xferSlotTaken := false;
  xferPending := false; undefine xferNextPage; undefine xferNextDie;
  for g: Group do
    undefine entry[g];
    entry[g].used := false;
  endfor;
  outBusy := false;
  undefine outGroup; undefine outIndex; undefine outLast;
  for u: Unit do FreeUnit(u); endfor;
end;

startstate "power on"
begin
  CoreReset();
  for d: Die do dieBusy[d] := false; endfor;
  drain := false;
  undefine flushing;
end;

-- INGRESS AND PACKERS

ruleset s: Stream; k: UnitKind; u: Unit do
  rule "unit starts in the open page"
    !drain & !inBusy & packerOpen[s] & !track[u].used
    & (k != UnitInside | page[packerPage[s]].starts + 1 < SLOTS)
  ==>
  var b: Buf;
  begin
    b := packerPage[s];
    page[b].unit[page[b].starts] := u;
    track[u].used := true;
    track[u].unreported := 1;
    track[u].failed := false;
    track[u].slot := page[b].starts;
    page[b].starts := page[b].starts + 1;
    inBusy := true; inStream := s; inUnit := u; inKind := k; inCrossed := false;
  end;
end;

ruleset s: Stream; k: UnitKind; u: Unit; b: Buf do
  rule "unit starts in a new page"
    !drain & !inBusy & !packerOpen[s] & !track[u].used & Allocatable(b)
    & (k != UnitInside | 1 < SLOTS)
  ==>
  begin
    TakeSlot(b);
    page[b].age := StreamPages(s);
    page[b].state := PageFilling;
    page[b].stream := s;
    page[b].starts := 1;
    page[b].unit[0] := u;
    page[b].tail := false;
    page[b].split := false;
    page[b].predValid := false;
    page[b].succValid := false;
    packerOpen[s] := true;
    packerPage[s] := b;
    track[u].used := true;
    track[u].unreported := 1;
    track[u].failed := false;
    track[u].slot := 0;
    inBusy := true; inStream := s; inUnit := u; inKind := k; inCrossed := false;
  end;
end;

ruleset b: Buf do
  rule "unit crosses into the next page"
    inBusy & inKind = UnitCrosses & !inCrossed & Allocatable(b)
  ==>
  begin
    TakeSlot(b);
    page[b].age := StreamPages(inStream);
    page[b].state := PageFilling;
    page[b].stream := inStream;
    page[b].starts := 0;
    page[b].tail := true;
    page[b].tailUnit := inUnit;
    page[b].prev := packerPage[inStream];
    page[b].split := false;
    page[b].predValid := false;
    page[b].succValid := false;
    inCrossed := true;
    inTailPage := b;
    track[inUnit].unreported := 2;
  end;
end;

rule "crc pass, page stays open"
  inBusy & inKind = UnitInside
==>
begin
  inBusy := false;
  undefine inStream; undefine inUnit; undefine inKind;
  undefine inCrossed; undefine inTailPage;
end;

-- The page's address is bound as it becomes full, to either die.
ruleset d: Die do
  rule "crc pass, page full"
    inBusy & (inKind = UnitFills | inKind = UnitCrosses & inCrossed)
  ==>
  var b: Buf;
  begin
    b := packerPage[inStream];
    page[b].state := PageFull;
    page[b].die := d;
    if inKind = UnitFills then
      packerOpen[inStream] := false;
      undefine packerPage[inStream];
    else
      page[b].split := true;
      page[b].next := inTailPage;
      packerPage[inStream] := inTailPage;
    endif;
    inBusy := false;
    undefine inStream; undefine inUnit; undefine inKind;
    undefine inCrossed; undefine inTailPage;
  end;
end;

rule "crc fail"
  inBusy & (inKind != UnitCrosses | inCrossed)
==>
var b: Buf;
begin
  b := packerPage[inStream];
  page[b].starts := page[b].starts - 1;
  undefine page[b].unit[page[b].starts];
  if inCrossed then
    LeaveStream(inTailPage);
    FreePage(inTailPage);
  endif;
  FreeUnit(inUnit);
  inBusy := false;
  undefine inStream; undefine inUnit; undefine inKind;
  undefine inCrossed; undefine inTailPage;
end;

-- FLUSH is written only while ingress is quiet, because flushes in mid-traffic
-- push the state count past the time limit.
ruleset s: Stream; d: Die do
  rule "flush"
    drain & flushing & packerOpen[s] & !(inBusy & inStream = s)
    & (page[packerPage[s]].starts > 0 | page[packerPage[s]].tail)
  ==>
  begin
    page[packerPage[s]].state := PageFull;
    page[packerPage[s]].die := d;
    packerOpen[s] := false;
    undefine packerPage[s];
  end;
end;

-- ARBITER

ruleset b: Buf; g: Group do
  rule "request"
    Picked(b) & !entry[g].used
  ==>
  var d: Die;
  var s: Stream;
  var t: Group;
  begin
    d := page[b].die;
    s := page[b].stream;

    claim[d].valid := true;
    claim[d].granted := false;
    claim[d].page := b;
    claim[d].group := g;
    requested[d] := true;
    page[b].state := PageClaimed;
    rr := (s + 1) % STREAMS;

    if IN_ORDER then entry[g].order := UsedEntries(); endif;
    entry[g].used := true;
    entry[g].stream := s;
    entry[g].die := d;
    entry[g].granted := false;
    entry[g].split := page[b].split;
    entry[g].own := OutPending;
    entry[g].succ := page[b].split ? SuccPending : SuccNone;
    entry[g].predValid := false;
    entry[g].headWait := false;

    if LINK_AT_GRANT then
      if page[b].tail & latestValid[s] then
        entry[g].predValid := true;
        entry[g].pred := latest[s];
        latestValid[s] := false;
        undefine latest[s];
      endif;
    else
      -- The page requested second makes the link. A tail page that goes first
      -- leaves its entry on its head page, which is still full in the pool.
      if page[b].predValid then
        entry[g].predValid := true;
        entry[g].pred := page[b].pred;
      elsif page[b].tail then
        entry[g].headWait := true;
        page[page[b].prev].succValid := true;
        page[page[b].prev].succ := g;
      endif;
      if page[b].split & page[b].succValid then
        t := page[b].succ;
        assert entry[t].used & entry[t].headWait & entry[t].stream = s "tail entry gone before its head";
        entry[t].headWait := false;
        switch entry[t].own
          case OutDone: entry[g].succ := SuccDone;
          case OutFailed: entry[g].succ := SuccFailed;
          else
            entry[t].predValid := true;
            entry[t].pred := g;
        endswitch;
      elsif page[b].split then
        page[page[b].next].predValid := true;
        page[page[b].next].pred := g;
      endif;
    endif;
  end;
end;

-- CHANNEL AND TRANSFER ENGINE

ruleset d: Die do
  rule "grant"
    requested[d] & !xferPending
  ==>
  var b: Buf;
  var g: Group;
  begin
    requested[d] := false;
    assert claim[d].valid "grant for a die without a claim";
    assert !claim[d].granted "second grant for a claim";
    b := claim[d].page;
    g := claim[d].group;
    assert page[b].state = PageClaimed "granted page is not claimed";
    claim[d].granted := true;
    undefine claim[d].page;

    LeaveStream(b);
    page[b].state := PageSending;
    if xferRunning then
      xferPending := true;
      xferNextPage := b;
      xferNextDie := d;
    else
      xferRunning := true;
      xferPage := b;
      xferDie := d;
    endif;

    entry[g].granted := true;
    entry[g].count := page[b].starts;
    for k: Slot do
      if k < page[b].starts then entry[g].rec[k] := page[b].unit[k]; endif;
    endfor;
    entry[g].tail := page[b].tail;
    if page[b].tail then entry[g].tailUnit := page[b].tailUnit; endif;
    if LINK_AT_GRANT & entry[g].split then
      latestValid[entry[g].stream] := true;
      latest[entry[g].stream] := g;
    endif;
  end;
end;

-- A slot that a packer took keeps the state that the packer left, which may
-- be free again after a discarded unit.
rule "last word sent"
  xferRunning
==>
begin
  if FREE_AT_DONE | ShowsSending(xferPage) then FreePage(xferPage); endif;
  programming[xferDie] := true;
  xferSlotTaken := false;
  if xferPending then
    xferPage := xferNextPage;
    xferDie := xferNextDie;
    xferPending := false;
    undefine xferNextPage; undefine xferNextDie;
  else
    xferRunning := false;
    undefine xferPage; undefine xferDie;
  endif;
end;

ruleset d: Die; fail: boolean do
  rule "die_done"
    programming[d]
  ==>
  var g: Group;
  var p: Group;
  begin
    programming[d] := false;
    assert claim[d].valid "die_done for a die without a claim";
    assert claim[d].granted "die_done before the grant";
    g := claim[d].group;
    claim[d].valid := false;
    undefine claim[d].granted; undefine claim[d].group;

    assert entry[g].used & entry[g].own = OutPending "die_done for a group that is not pending";
    entry[g].own := fail ? OutFailed : OutDone;
    for k: Slot do
      if k < entry[g].count then Report(entry[g].rec[k], fail); endif;
    endfor;
    if entry[g].tail then Report(entry[g].tailUnit, fail); endif;

    if entry[g].predValid then
      p := entry[g].pred;
      assert entry[p].used & entry[p].split & entry[p].succ = SuccPending
        "successor outcome for an entry that does not wait for it";
      assert entry[p].stream = entry[g].stream "successor linked across streams";
      entry[p].succ := fail ? SuccFailed : SuccDone;
    endif;
  end;
end;

-- Other traffic of the channel may hold a die busy, which drain ends.
ruleset d: Die do
  rule "die_busy changes"
    !drain
  ==>
  begin
    dieBusy[d] := !dieBusy[d];
  end;
end;

-- RECORD QUEUE

ruleset g: Group do
  rule "group retires"
    !outBusy & entry[g].used & entry[g].granted & entry[g].own != OutPending
    & (!entry[g].split | entry[g].succ != SuccPending | NO_SUCC_WAIT)
    & !entry[g].headWait
    & (!IN_ORDER | entry[g].order = 0)
  ==>
  var n: Count;
  begin
    if entry[g].own = OutFailed then
      for k: Slot do
        if k < entry[g].count then Drop(entry[g].rec[k]); endif;
      endfor;
      FreeEntry(g);
    else
      n := entry[g].count;
      if entry[g].split & entry[g].succ = SuccFailed then
        Drop(entry[g].rec[n - 1]);
        n := n - 1;
      endif;
      if n = 0 then
        FreeEntry(g);
      else
        outBusy := true;
        outGroup := g;
        outIndex := 0;
        outLast := n;
      endif;
    endif;
  end;
end;

rule "record accepted"
  outBusy
==>
begin
  Release(entry[outGroup].rec[outIndex], outIndex);
  outIndex := outIndex + 1;
  if outIndex = outLast then
    FreeEntry(outGroup);
    outBusy := false;
    undefine outGroup; undefine outIndex; undefine outLast;
  endif;
end;

-- RESET AND DRAIN

rule "core reset"
  !drain
==>
begin
  CoreReset();
end;

-- From here on no unit starts and rst_n stays high. FLUSH is written in
-- one form of the quiet period and never in the other.
ruleset flush: boolean do
  rule "ingress goes quiet"
    !drain
  ==>
  begin
    drain := true;
    flushing := flush;
    for d: Die do dieBusy[d] := false; endfor;
  end;
end;

-- OWNERSHIP

function Fillers(b: Buf): 0..STREAMS+1;
var n: 0..STREAMS+1;
begin
  n := 0;
  for s: Stream do
    if packerOpen[s] & packerPage[s] = b then n := n + 1; endif;
  endfor;
  if inBusy & inCrossed & inTailPage = b then n := n + 1; endif;
  return n;
end;

function Reading(b: Buf): boolean;
begin
  return xferRunning & xferPage = b;
end;

function Held(b: Buf): boolean;
begin
  return xferPending & xferNextPage = b;
end;

invariant "slot filled by at most one packer or the ingress tail"
  forall b: Buf do
    Fillers(b) <= 1
    & ((page[b].state = PageFilling) = (Fillers(b) = 1))
  endforall;

-- A slot whose new page was discarded shows as free while the old page is
-- still read. The packer that takes it next writes behind that read.
invariant "free slot held by nobody"
  forall b: Buf do
    page[b].state = PageFree -> Fillers(b) = 0 & !Held(b) & (Reading(b) -> xferSlotTaken)
  endforall;

invariant "page read once by the transfer"
  forall b: Buf do
    page[b].state = PageSending -> ((Reading(b) & !xferSlotTaken) != Held(b))
  endforall;

invariant "held page keeps its slot until it is read"
  forall b: Buf do
    Held(b) -> page[b].state = PageSending
  endforall;

invariant "slot in transfer shared only after its records were taken"
  forall b: Buf do
    (Reading(b) & !xferSlotTaken -> page[b].state = PageSending)
    & (Reading(b) & xferSlotTaken ->
         claim[xferDie].valid & claim[xferDie].granted & entry[claim[xferDie].group].granted)
  endforall;

invariant "claimed page has its claim"
  forall b: Buf do
    page[b].state = PageClaimed ->
      exists d: Die do claim[d].valid & !claim[d].granted & claim[d].page = b endexists
  endforall;

invariant "die claimed by at most one page"
  forall d: Die do
    forall g: Group do
      forall h: Group do
        (g != h & entry[g].used & entry[h].used) ->
          !(entry[g].die = d & entry[g].own = OutPending
            & entry[h].die = d & entry[h].own = OutPending)
      endforall
    endforall
    & (claim[d].valid ->
        entry[claim[d].group].used & entry[claim[d].group].die = d
        & entry[claim[d].group].own = OutPending)
  endforall;

-- PROGRESS

function Waiting(g: Group): boolean;
begin
  if !entry[g].used | !entry[g].split | entry[g].own = OutPending then return false; endif;
  if entry[g].succ != SuccPending | entry[g].count = 0 then return false; endif;
  return exists b: Buf do
    page[b].state = PageFilling & page[b].tail & page[b].tailUnit = entry[g].rec[entry[g].count - 1]
  endexists;
end;

-- Without FLUSH only a split group whose successor page is still filling may
-- stay. With FLUSH every unit ends with its record delivered or dropped.
function Settled(): boolean;
begin
  if inBusy | outBusy then return false; endif;
  if flushing then
    return (forall b: Buf do
              page[b].state = PageFree
              | page[b].state = PageFilling & page[b].starts = 0 & !page[b].tail
            endforall)
      & (forall g: Group do !entry[g].used endforall)
      & (forall u: Unit do !track[u].used endforall);
  endif;
  return (forall b: Buf do page[b].state = PageFree | page[b].state = PageFilling endforall)
    & (forall g: Group do !entry[g].used | Waiting(g) endforall);
end;

liveness "every full page is sent and every group retires"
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

cover "a tail page is requested ahead of its head page"
  exists g: Group do
    entry[g].used & entry[g].headWait
  endexists;

cover "a slot is filled while its old page is read"
  exists b: Buf do
    Reading(b) & xferSlotTaken & page[b].state = PageFilling
  endexists;

cover "a new page is held behind the read of its own slot"
  exists b: Buf do
    Reading(b) & Held(b)
  endexists;

cover "a slot is released while its old page is read"
  exists b: Buf do
    Reading(b) & page[b].state = PageFree
  endexists;
