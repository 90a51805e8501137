-- Loei-LVX tile buffer protocol, message model

const
  LANES   : 2;
  TILES   : 3;          -- tiles lane 0 takes over both jobs
  TILES1  : 2;          -- tiles lane 1 takes over both jobs
  BEATS   : 2;          -- beats of a tile
  DEPTH   : 2;          -- pieces and fences on their way to the banks
  NONE    : TILES;
  NOROW   : TILES * BEATS;
  DONE    : 3;
  CONFIGS : 20;         -- tile counts of one lane

  -- 0 as specified, 1, 7, 8 and 9 each break one rule (see the model document)
  FAULT   : 0;

type
  lane_t  : 0..LANES-1;
  seg_t   : 0..2;       -- job 0 pass 0, job 0 pass 1, job 1 pass 0
  iseg_t  : 0..DONE;    -- DONE: the running job issues nothing more
  tile_t  : 0..TILES;   -- tile number since reset, NONE for no tile
  beat_t  : 0..BEATS;
  row_t   : 0..NOROW;   -- row of a pass, one a beat
  buf_t   : 0..1;
  job_t   : 0..2;
  cfg_t   : 0..CONFIGS-1;
  score_t : 0..8000;

  entry_t : record
    fence : boolean;                      -- release of one tile of one lane
    lane  : lane_t;
    tile  : array [lane_t] of tile_t;     -- tile the buffer must hold, NONE: no read
    buffer: array [lane_t] of buf_t;
    beat  : array [lane_t] of beat_t;
    pair  : array [lane_t] of boolean;    -- the piece also reads the tile before
  end;

var
  -- configuration
  cnt     : array [lane_t] of array [seg_t] of tile_t;
  pbase   : array [lane_t] of array [0..3] of tile_t;
  ovf     : boolean;
  job     : job_t;

  -- decoder
  dnext   : array [lane_t] of tile_t;
  dbeat   : array [lane_t] of beat_t;
  dwant   : array [lane_t] of 0..2;

  -- tile manager
  started : array [lane_t] of tile_t;
  loading : array [lane_t] of boolean;
  wbeats  : array [lane_t] of beat_t;
  wantout : array [lane_t] of boolean;
  relq    : array [lane_t] of tile_t;
  freed   : array [lane_t] of tile_t;

  -- banks and the way to them
  buf     : array [lane_t] of array [buf_t] of record tile: tile_t; beats: beat_t; end;
  pipe    : record n: 0..DEPTH; e: array [0..DEPTH-1] of entry_t; end;

  -- issue
  iseg    : iseg_t;
  parity  : array [lane_t] of buf_t;
  ilast   : array [lane_t] of row_t;
  wait    : record
              valid: boolean;
              row  : array [lane_t] of row_t;
              pair : array [lane_t] of boolean;
              last : boolean;
            end;


-- tile counts of one lane from its index
procedure setup(k: lane_t; c: cfg_t);
var n: 0..CONFIGS;
begin
  n := 0;
  for c0 : 0..TILES do for c1 : 0..TILES do for c2 : 0..TILES do
    if c0 + c1 + c2 <= TILES then
      if n = c then
        cnt[k][0] := c0; cnt[k][1] := c1; cnt[k][2] := c2;
        pbase[k][0] := 0; pbase[k][1] := c0; pbase[k][2] := c0 + c1;
        pbase[k][3] := c0 + c1 + c2;
      endif;
      n := n + 1;
    endif;
  endfor; endfor; endfor;
end;

-- tile tables
function base(k: lane_t; s: seg_t): tile_t;
begin
  return pbase[k][s];
end;

function jobend(k: lane_t; j: job_t): tile_t;
begin
  if j = 0 then return pbase[k][2]; endif;
  return pbase[k][3];
end;

function passparity(k: lane_t; s: seg_t): buf_t;
begin
  if FAULT = 1 then return started[k] % 2; endif;
  return base(k, s) % 2;
end;

-- lowest tile that a piece not yet issued may read
function bound(k: lane_t): tile_t;
begin
  if iseg = DONE then return jobend(k, job); endif;
  if wait.valid & wait.row[k] != NOROW & FAULT != 8 then
    if wait.pair[k] then return base(k, iseg) + wait.row[k] / BEATS - 1; endif;
    return base(k, iseg) + wait.row[k] / BEATS;
  endif;
  if ilast[k] != NOROW then return base(k, iseg) + ilast[k] / BEATS; endif;
  return base(k, iseg);
end;

function held(k: lane_t): tile_t;
begin
  if FAULT = 9 & loading[k] then return started[k] - 1 - freed[k]; endif;
  return started[k] - freed[k];
end;

-- residency and watermark for the waiting piece
function resident(k: lane_t): boolean;
var q: tile_t;
begin
  if wait.row[k] = NOROW then return true; endif;
  q := base(k, iseg) + wait.row[k] / BEATS;
  if q >= started[k] then return false; endif;
  if q + 1 = started[k] & loading[k] then
    return wait.row[k] % BEATS < wbeats[k];
  endif;
  return true;
end;

-- rows the generator may read next
function readable(k: lane_t; r: row_t; p: boolean): boolean;
var t: tile_t;
begin
  if r = NOROW then return !p; endif;
  t := r / BEATS;
  if t >= cnt[k][iseg] then return false; endif;
  if p & t = 0 then return false; endif;
  if ilast[k] != NOROW then
    if p then
      if t - 1 < ilast[k] / BEATS then return false; endif;
    else
      if r < ilast[k] then return false; endif;
    endif;
  endif;
  return true;
end;

-- A piece that reads no new row only delays the pass, which other orders
-- already cover. Leaving it out keeps the state graph free of cycles.
function advances(k: lane_t; r: row_t): boolean;
begin
  return r != NOROW & (ilast[k] = NOROW | r > ilast[k]);
end;

-- Every rule but the final one raises this score, so the graph has no
-- cycle and a state that cannot reach the end shows up as a stuck state.
function score(): score_t;
var s: score_t; stage: 0..5;
begin
  if job = 2 then stage := 5;
  elsif iseg = DONE then stage := 2 + 2 * job;
  elsif job = 1 then stage := 3;
  else stage := iseg;
  endif;
  s := 1000 * stage + 100;
  for k : lane_t do
    s := s + 8 * (started[k] * BEATS + relq[k] + freed[k]);
    if loading[k] then s := s - 8 * (BEATS - wbeats[k]); endif;
    if ilast[k] != NOROW then s := s + 8 * (ilast[k] + 1); endif;
  endfor;
  if wait.valid then s := s + 4; endif;
  return s - pipe.n;
end;

procedure push(e: entry_t);
begin
  pipe.e[pipe.n] := e;
  pipe.n := pipe.n + 1;
end;

procedure pop();
begin
  for i : 0..DEPTH-2 do
    if i + 1 < pipe.n then pipe.e[i] := pipe.e[i + 1]; endif;
  endfor;
  pipe.n := pipe.n - 1;
  undefine pipe.e[pipe.n];
end;

-- The manager answers in the step that changes its inputs. A later answer
-- releases less and offers later, which the decoder's own delays cover.
procedure settle();
var e: entry_t;
begin
  for k : lane_t do
    while relq[k] < started[k] & !(loading[k] & relq[k] + 1 = started[k])
          & relq[k] < bound(k) & pipe.n < DEPTH do
      if FAULT = 7 then
        buf[k][relq[k] % 2].tile := NONE;
        undefine buf[k][relq[k] % 2].beats;
        freed[k] := freed[k] + 1;
      else
        undefine e;
        e.fence := true;
        e.lane := k;
        e.tile[k] := relq[k];
        e.buffer[k] := relq[k] % 2;
        push(e);
      endif;
      relq[k] := relq[k] + 1;
    endwhile;

    if !wantout[k] & job < 2 & started[k] < jobend(k, job) & held(k) < 2 then
      if dwant[k] != 0 then error "offer arrives while the decoder holds one"; endif;
      dwant[k] := 1;
      wantout[k] := true;
    endif;
  endfor;
end;

procedure startpass(s: seg_t);
begin
  iseg := s;
  for k : lane_t do
    parity[k] := passparity(k, s);
    ilast[k] := NOROW;
  endfor;
end;

procedure endpass();
begin
  if iseg = 0 & !ovf then
    startpass(1);
  else
    iseg := DONE;
    undefine parity;
    for k : lane_t do ilast[k] := NOROW; endfor;
  endif;
end;


-- job 0 starts in every configuration
ruleset c0 : cfg_t; c1 : cfg_t; o : boolean do
  startstate "configuration"
  begin
    undefine cnt;
    undefine pbase;
    setup(0, c0);
    setup(1, c1);
    ovf := o;

    -- Lanes are interchangeable and an overflow matters only with tiles in
    -- pass 1, so other configurations repeat a start state already made.
    if pbase[1][3] > pbase[0][3] | pbase[1][3] = pbase[0][3] & c1 < c0 then
      setup(0, c1);
      setup(1, c0);
    endif;
    if pbase[1][3] > TILES1 then setup(1, 0); endif;
    if cnt[0][1] + cnt[1][1] = 0 then ovf := false; endif;
    job := 0;

    for k : lane_t do
      dnext[k] := 0;
      dbeat[k] := 0;
      dwant[k] := 0;
      started[k] := 0;
      loading[k] := false;
      undefine wbeats[k];
      wantout[k] := false;
      relq[k] := 0;
      freed[k] := 0;
      for b : buf_t do
        buf[k][b].tile := NONE;
        undefine buf[k][b].beats;
      endfor;
    endfor;
    pipe.n := 0;
    undefine pipe.e;
    undefine wait;
    wait.valid := false;
    startpass(0);
    settle();
  end;
end;


-- decoder sends a beat of lane k and the lane takes it
ruleset k : lane_t do
  rule "beat"
    dbeat[k] > 0 | dwant[k] > 0
  ==>
  var before: score_t; b: buf_t; first: boolean; last: boolean;
  begin
    before := score();

    first := dbeat[k] = 0;
    if first then
      dnext[k] := dnext[k] + 1;
      dwant[k] := dwant[k] - 1;
    endif;
    dbeat[k] := dbeat[k] + 1;
    last := dbeat[k] = BEATS;
    if last then dbeat[k] := 0; endif;

    if first then
      if !wantout[k] | loading[k] then error "tile start that was not offered"; endif;
      b := started[k] % 2;
      if buf[k][b].tile != NONE then error "tile lands in a buffer that is not free"; endif;
      buf[k][b].tile := started[k];
      buf[k][b].beats := 1;
      started[k] := started[k] + 1;
      wantout[k] := false;
      wbeats[k] := 1;
    else
      if !loading[k] then error "beat outside a tile"; endif;
      if wbeats[k] = BEATS then error "beat past the end of a tile"; endif;
      b := (started[k] - 1) % 2;
      buf[k][b].beats := buf[k][b].beats + 1;
      wbeats[k] := wbeats[k] + 1;
    endif;
    loading[k] := !last;
    if last then undefine wbeats[k]; endif;

    settle();
    assert score() > before "rule makes no progress";
  end;
end;

-- the oldest piece or fence reaches the banks
rule "bank"
  pipe.n > 0
==>
var before: score_t; e: entry_t;
begin
  before := score();
  e := pipe.e[0];
  if e.fence then
    if buf[e.lane][e.buffer[e.lane]].tile != e.tile[e.lane] then
      error "released buffer holds another tile";
    endif;
    if freed[e.lane] != e.tile[e.lane] then error "tiles released out of order"; endif;
    buf[e.lane][e.buffer[e.lane]].tile := NONE;
    undefine buf[e.lane][e.buffer[e.lane]].beats;
    freed[e.lane] := freed[e.lane] + 1;
  else
    for k : lane_t do
      if e.tile[k] != NONE then
        if buf[k][e.buffer[k]].tile != e.tile[k] then
          error "read finds another tile in its buffer";
        endif;
        if buf[k][e.buffer[k]].beats <= e.beat[k] then error "row read before it is written"; endif;
        if e.pair[k] then
          if buf[k][1 - e.buffer[k]].tile + 1 != e.tile[k] then
            error "read finds another tile in its buffer";
          endif;
          if buf[k][1 - e.buffer[k]].beats != BEATS then error "row read before it is written"; endif;
        endif;
      endif;
    endfor;
  endif;
  pop();
  settle();
  assert score() > before "rule makes no progress";
end;

-- next piece: per lane a row, perhaps with the tile before, and the pass end
ruleset r0 : row_t; p0 : boolean; r1 : row_t; p1 : boolean; l : boolean do
  rule "piece"
    !wait.valid & iseg != DONE & readable(0, r0, p0) & readable(1, r1, p1)
    & (l | advances(0, r0) | advances(1, r1))
  ==>
  var before: score_t;
  begin
    before := score();
    wait.valid := true;
    wait.row[0] := r0;
    wait.row[1] := r1;
    wait.pair[0] := p0;
    wait.pair[1] := p1;
    wait.last := l;
    settle();
    assert score() > before "rule makes no progress";
  end;
end;

-- the waiting piece issues once every row it reads is written
rule "issue"
  wait.valid & pipe.n < DEPTH & resident(0) & resident(1)
==>
var before: score_t; e: entry_t; q: tile_t;
begin
  before := score();
  undefine e;
  e.fence := false;
  for k : lane_t do
    e.tile[k] := NONE;
    if wait.row[k] != NOROW then
      q := base(k, iseg) + wait.row[k] / BEATS;
      if q < relq[k] | wait.pair[k] & q - 1 < relq[k] then
        error "piece needs a released tile";
      endif;
      e.tile[k] := q;
      e.buffer[k] := (wait.row[k] / BEATS + parity[k]) % 2;
      e.beat[k] := wait.row[k] % BEATS;
      e.pair[k] := wait.pair[k];
      ilast[k] := wait.row[k];
    endif;
  endfor;
  push(e);
  if wait.last then endpass(); endif;
  undefine wait;
  wait.valid := false;
  settle();
  assert score() > before "rule makes no progress";
end;

-- end of a job once its last piece is issued and its tiles are released
rule "job end"
  job < 2 & iseg = DONE
  & forall k : lane_t do freed[k] = jobend(k, job) endforall
==>
var before: score_t;
begin
  before := score();
  job := job + 1;
  if job = 1 then startpass(2); endif;
  settle();
  assert score() > before "rule makes no progress";
end;

rule "finished"
  job = 2
==>
begin
end;


invariant "tile counters in order"
  forall k : lane_t do
    freed[k] <= relq[k] & relq[k] <= started[k] & started[k] - freed[k] <= 2
  endforall;

cover "piece reads two tiles of a lane" wait.valid & (wait.pair[0] | wait.pair[1]);
cover "release waits behind a read"
  pipe.n = 2 & !pipe.e[0].fence & pipe.e[1].fence;
cover "waiting piece skips a whole tile"
  wait.valid & iseg != DONE & wait.row[0] != NOROW
  & base(0, iseg) + wait.row[0] / BEATS >= relq[0] + 2;
cover "pass 1 tile taken during pass 0" iseg = 0 & started[0] > base(0, 1) & cnt[0][1] > 0;
cover "job 1 starts in buffer 1" job = 1 & base(0, 2) % 2 = 1 & started[0] > base(0, 2);
cover "overflow leaves tiles to drain" ovf & job = 0 & iseg = DONE & freed[0] < jobend(0, 0);
cover "piece waits for a beat of a tile still loading"
  wait.valid & iseg != DONE & wait.row[0] != NOROW & loading[0]
  & base(0, iseg) + wait.row[0] / BEATS + 1 = started[0] & wait.row[0] % BEATS >= wbeats[0];
