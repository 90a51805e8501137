-- Loei-LVX tile buffers and replay, cycle model of one lane

const
  SLOTS   : 2;
  TILES   : 3;          -- tiles the lane takes over both jobs
  BEATS   : 2;          -- beats of a full tile
  BMAX    : 3;          -- beats of pass 0
  NONE    : TILES;
  NOROW   : 2 * TILES;  -- rows are the first and the last row of each tile
  DONE    : 3;
  CONFIGS : 20;
  STEPS   : 8;          -- edges in which the end-of-job check must see progress

  -- 0 as specified, 1 to 6 each break one rule (see the model document)
  FAULT   : 0;

type
  slot_t  : 0..SLOTS-1;
  seg_t   : 0..2;       -- job 0 pass 0, job 0 pass 1 (replayed), job 1 pass 0
  iseg_t  : 0..DONE;
  tile_t  : 0..TILES;
  row_t   : 0..NOROW;
  buf_t   : 0..1;
  beat_t  : 0..BEATS;
  wrow_t  : 0..2 * BEATS;
  seq_t   : 0..BMAX;    -- BMAX: record not written
  cfg_t   : 0..CONFIGS-1;
  score_t : 0..20000;

  rows_t  : array [slot_t] of row_t;
  mask_t  : array [slot_t] of boolean;

  piece_t : record
    valid : boolean;
    seg   : seg_t;
    par   : buf_t;
    lo    : row_t;      -- highest row read in the lower of two tiles
    hi    : row_t;      -- highest row read
  end;

  state_t : record
    -- configuration
    cnt     : array [seg_t] of tile_t;
    base    : array [0..3] of tile_t;
    short   : boolean;  -- the last tile of each column is one beat
    ovf     : boolean;  -- pass 0 of job 0 ends in an overflow
    phase   : 0..3;     -- job 0, between jobs, job 1, both done

    -- load bus and tile manager
    pres    : boolean;  -- a beat held on the bus
    started : tile_t;
    released: tile_t;
    loading : boolean;
    wbeats  : beat_t;
    want    : boolean;  -- ld_want register
    busy    : boolean;
    lpar    : buf_t;    -- tile count at pass_begin, for FAULT 1

    -- partition
    cap     : record valid: boolean; half: 0..1; tile: tile_t; beat: 0..BEATS-1; end;
    buf     : array [buf_t] of record tile: tile_t; rows: wrow_t; end;

    -- source of I0 and replay
    aseg    : iseg_t;
    anext   : 0..BMAX;
    nbeats  : 0..BMAX;
    pbeg    : boolean;
    rec     : array [0..BMAX-1] of seq_t;
    nrec    : 0..BMAX;
    rrd     : 0..BMAX;
    rd      : record valid: boolean; data: seq_t; end;

    -- pipeline
    i0      : record valid: boolean; seg: seg_t; seq: 0..BMAX-1; last: boolean; end;
    xr      : rows_t;   -- expansion of the I0 beat, set just before it moves
    xset    : boolean;
    mt      : boolean;  -- I1a may take the I0 beat at the next edge
    x       : record
                valid: boolean; seg: seg_t; seq: 0..BMAX-1; last: boolean;
                row: rows_t; par: buf_t; rem: mask_t;
              end;
    afront  : row_t;
    iseg    : iseg_t;
    ilast   : row_t;
    p1      : piece_t;  -- I1b, slot bus register
    p2      : piece_t;  -- I2, partition slot register
    rstop   : boolean;  -- row_stop register
  end;

var
  S : state_t;


procedure setup(var s: state_t; c: cfg_t; sh: boolean);
var n: 0..CONFIGS;
begin
  n := 0;
  for c0 : 0..TILES do for c1 : 0..TILES do for c2 : 0..TILES do
    if c0 + c1 + c2 <= TILES then
      if n = c then
        s.cnt[0] := c0; s.cnt[1] := c1; s.cnt[2] := c2;
        s.base[0] := 0; s.base[1] := c0; s.base[2] := c0 + c1;
        s.base[3] := c0 + c1 + c2;
      endif;
      n := n + 1;
    endif;
  endfor; endfor; endfor;
  s.short := sh & s.base[3] > 0;
end;

-- rows and tiles
function rtile(r: row_t): tile_t;
begin
  return r / 2;
end;

function plen(var s: state_t; sg: seg_t; t: tile_t): beat_t;
begin
  if s.short & t + 1 = s.cnt[sg] then return 1; endif;
  return BEATS;
end;

function tlen(var s: state_t; q: tile_t): beat_t;
begin
  for sg : seg_t do
    if q >= s.base[sg] & q < s.base[sg] + s.cnt[sg] then
      return plen(s, sg, q - s.base[sg]);
    endif;
  endfor;
  error "length of a tile that does not exist";
end;

-- the first row of a tile is row 0 of beat 0, the last row is row 1 of its last beat
function rbeat(var s: state_t; sg: seg_t; r: row_t): beat_t;
begin
  if r % 2 = 0 then return 0; endif;
  return plen(s, sg, rtile(r)) - 1;
end;

function rindex(var s: state_t; sg: seg_t; r: row_t): wrow_t;
begin
  return 2 * rbeat(s, sg, r) + r % 2;
end;

-- two rows of one bank at two words
function clash(a: row_t; b: row_t): boolean;
begin
  return a != NOROW & b != NOROW & a != b & a % 2 = b % 2;
end;

function jobtiles(var s: state_t): tile_t;
begin
  if s.phase <= 1 then return s.base[2]; endif;
  return s.base[3];
end;

function ready(var s: state_t): boolean;
begin
  return !s.busy & (s.loading | s.want);
end;

function parity(var s: state_t; sg: seg_t): buf_t;
begin
  if FAULT = 1 & sg = 1 then return s.lpar; endif;
  return s.base[sg] % 2;
end;

-- rows of the waiting piece
function firstrow(var s: state_t; m: mask_t): row_t;
begin
  for t : slot_t do
    if m[t] & s.x.row[t] != NOROW then return s.x.row[t]; endif;
  endfor;
  return NOROW;
end;

function lastrow(var s: state_t; m: mask_t): row_t;
var r: row_t;
begin
  r := NOROW;
  for t : slot_t do
    if m[t] & s.x.row[t] != NOROW then r := s.x.row[t]; endif;
  endfor;
  return r;
end;

-- first row of the beat, whose tile the expansion registers as the lane's first tile
function beatrow(var s: state_t): row_t;
begin
  for t : slot_t do
    if s.x.row[t] != NOROW then return s.x.row[t]; endif;
  endfor;
  return NOROW;
end;

-- Split before the first slot with a far tile or a clash. The tile steps
-- count from the first row of the remaining slots, so the rest of a split
-- beat is examined afresh. FAULT 2 counts them from the first row of the
-- beat, as the expansion registers them.
function pick(var s: state_t): mask_t;
var m: mask_t; open: boolean; ok: boolean; ref: row_t; r: row_t; some: boolean;
begin
  open := true;
  some := false;
  for t : slot_t do m[t] := false; endfor;
  for t : slot_t do
    if s.x.rem[t] & open then
      ok := true;
      r := s.x.row[t];
      if FAULT = 2 then ref := beatrow(s); else ref := firstrow(s, m); endif;
      if r != NOROW & ref != NOROW & some then
        if rtile(r) >= rtile(ref) + 2 then ok := false; endif;
        for u : slot_t do
          if m[u] & clash(s.x.row[u], r) then ok := false; endif;
        endfor;
      endif;
      if ok then m[t] := true; some := true; else open := false; endif;
    endif;
  endfor;
  return m;
end;

function final(var s: state_t; m: mask_t): boolean;
begin
  return forall t : slot_t do !s.x.rem[t] | m[t] endforall;
end;

-- lowest tile that the waiting piece reads, NONE if none
function lowtile(var s: state_t; m: mask_t): tile_t;
var r: row_t;
begin
  r := firstrow(s, m);
  if r = NOROW then return NONE; endif;
  if FAULT = 2 then r := beatrow(s); endif;
  return s.base[s.x.seg] + rtile(r);
end;

-- lowest tile that a piece not yet in I1b may read
function bound(var s: state_t; m: mask_t; iss: boolean): tile_t;
var q: tile_t;
begin
  if s.iseg = DONE then return jobtiles(s); endif;
  if s.x.valid then
    if FAULT = 5 & iss & lastrow(s, m) != NOROW then
      return s.base[s.iseg] + rtile(lastrow(s, m));
    endif;
    q := lowtile(s, m);
    if q != NONE then return q; endif;
  endif;
  if s.ilast != NOROW then return s.base[s.iseg] + rtile(s.ilast); endif;
  return s.base[s.iseg];
end;

-- Every row of the waiting piece is written by the edge before its bank
-- read: beats accepted up to the last edge count. FAULT 3 also counts the
-- beat accepted at this edge.
function resident(var s: state_t; m: mask_t; acc: boolean): boolean;
var r: row_t; q: tile_t; w: beat_t;
begin
  r := lastrow(s, m);
  if r = NOROW then return true; endif;
  q := s.base[s.x.seg] + rtile(r);
  if FAULT = 2 & rtile(r) >= rtile(beatrow(s)) + 2 then
    q := s.base[s.x.seg] + rtile(beatrow(s));
  endif;
  if q >= s.started | q < s.released then return false; endif;
  if q + 1 = s.started & s.loading then
    w := s.wbeats;
    if FAULT = 3 & acc then w := w + 1; endif;
    if rbeat(s, s.x.seg, r) >= w then return false; endif;
  endif;
  return true;
end;

-- I1a takes the I0 beat at the next edge
function taking(var s: state_t; d: boolean): boolean;
var m: mask_t;
begin
  if !s.x.valid then return true; endif;
  if s.rstop then return false; endif;
  m := pick(s);
  return final(s, m) & resident(s, m, d & ready(s));
end;

-- rows the source may give the I0 beat
function rowsok(var s: state_t; a: row_t; b: row_t): boolean;
var lo: row_t;
begin
  lo := s.afront;
  if a != NOROW then
    if rtile(a) >= s.cnt[s.i0.seg] | lo != NOROW & a < lo then return false; endif;
    lo := a;
  endif;
  if b != NOROW then
    if rtile(b) >= s.cnt[s.i0.seg] | lo != NOROW & b < lo then return false; endif;
  endif;
  return true;
end;

-- pass 0 of the two-pass job writes one record per beat
procedure writerecord(var s: state_t; q: seq_t);
begin
  if s.nrec != q then error "records written out of beat order"; endif;
  s.rec[q] := q;
  s.nrec := s.nrec + 1;
end;

procedure startjob1(var s: state_t);
begin
  s.phase := 2;
  s.aseg := 2;
  s.anext := 0;
  s.iseg := 2;
  s.afront := NOROW;
  s.ilast := NOROW;
end;


-- one clock edge: d puts a beat of the lane on the load bus, st is row_stop,
-- lc is the source's last flag for a new pass-0 beat
procedure edge(var s: state_t; d: boolean; st: boolean; lc: boolean);
var
  o: state_t;
  acc: boolean; at: tile_t; ab: 0..BEATS-1; alast: boolean;
  m: mask_t; iss: boolean; fin: boolean; tr: boolean; takerd: boolean; wrec: boolean;
  q: tile_t; b: buf_t; w: wrow_t; r: row_t; lim: tile_t;
begin
  o := s;
  wrec := false;
  for t : slot_t do m[t] := false; endfor;

  -- load bus
  acc := d & ready(o);
  if acc then
    if o.loading then
      at := o.started - 1;
      ab := o.wbeats;
    else
      at := o.started;
      ab := 0;
    endif;
    alast := ab + 1 = tlen(o, at);
  endif;

  -- issue
  iss := false;
  fin := false;
  if o.x.valid then
    if o.x.seg != o.iseg then error "beat of another pass at I1b"; endif;
    m := pick(o);
    fin := final(o, m);
    if lowtile(o, m) < o.released then error "waiting piece needs a released tile"; endif;
    iss := !o.rstop & resident(o, m, acc);
  endif;
  tr := o.i0.valid & (!o.x.valid | iss & fin);
  if tr & !o.xset then error "I0 beat moves without its expansion"; endif;

  -- bank reads of the slots in I2
  if o.p2.valid then
    for i : 0..1 do
      if i = 0 then r := o.p2.lo; else r := o.p2.hi; endif;
      if r != NOROW then
        q := o.base[o.p2.seg] + rtile(r);
        b := (rtile(r) + o.p2.par) % 2;
        if o.buf[b].tile != q then error "read finds another tile in its buffer"; endif;
        if o.buf[b].rows <= rindex(o, o.p2.seg, r) then error "row read before it is written"; endif;
        if o.cap.valid & o.cap.tile != q & o.cap.tile % 2 = b then
          error "load and read of one buffer meet";
        endif;
      endif;
    endfor;
  endif;

  -- partition writes, half a beat an edge
  if o.cap.valid then
    q := o.cap.tile;
    b := q % 2;
    w := 2 * o.cap.beat + o.cap.half;
    if w = 0 then
      if o.buf[b].tile != NONE & o.buf[b].tile >= o.released then
        error "tile loaded over a tile not released";
      endif;
      s.buf[b].tile := q;
      s.buf[b].rows := 1;
    else
      if o.buf[b].tile != q | o.buf[b].rows != w then error "rows of a tile written out of order"; endif;
      s.buf[b].rows := w + 1;
    endif;
    if o.cap.half = 0 then
      s.cap.half := 1;
    else
      undefine s.cap;
      s.cap.valid := false;
    endif;
  endif;
  if acc then
    s.cap.valid := true;
    s.cap.half := 0;
    s.cap.tile := at;
    s.cap.beat := ab;
  endif;

  -- tile manager: release in order, only tiles fully taken in
  lim := bound(o, m, iss);
  if lim > o.started then lim := o.started; endif;
  if o.loading & lim = o.started then lim := o.started - 1; endif;
  if lim > o.released then s.released := lim; endif;
  s.busy := acc;
  if acc then
    if o.loading then
      s.wbeats := ab + 1;
    else
      s.started := at + 1;
      s.wbeats := 1;
    endif;
    s.loading := !alast;
    if alast then undefine s.wbeats; endif;
  endif;
  s.pres := d & !acc;

  -- I2
  s.p2 := o.p1;

  -- I1b
  undefine s.p1;
  s.p1.valid := false;
  if iss then
    s.p1.valid := true;
    s.p1.seg := o.x.seg;
    s.p1.par := o.x.par;
    -- The slot bus keeps the highest row read in each tile. It stands for
    -- the lower rows of that tile, which are written earlier.
    r := lastrow(o, m);
    s.p1.hi := r;
    s.p1.lo := NOROW;
    for t : slot_t do
      if m[t] & o.x.row[t] != NOROW & r != NOROW then
        if rtile(o.x.row[t]) != rtile(r) then s.p1.lo := o.x.row[t]; endif;
      endif;
    endfor;
    if r != NOROW then s.ilast := r; endif;
    for t : slot_t do
      if m[t] then s.x.rem[t] := false; endif;
    endfor;
    if fin then
      if FAULT = 6 & o.x.seg = 0 then
        wrec := true;
        writerecord(s, o.x.seq);
      endif;
      undefine s.x;
      s.x.valid := false;
      if o.x.last then
        if o.iseg = 0 & !o.ovf then s.iseg := 1; else s.iseg := DONE; endif;
        s.ilast := NOROW;
      endif;
    endif;
  endif;

  -- I1a, and the record of a pass-0 beat as it leaves I0
  if tr then
    s.x.valid := true;
    s.x.seg := o.i0.seg;
    s.x.seq := o.i0.seq;
    s.x.last := o.i0.last;
    s.x.par := parity(o, o.i0.seg);
    for t : slot_t do
      s.x.row[t] := o.xr[t];
      s.x.rem[t] := true;
      if o.xr[t] != NOROW then s.afront := o.xr[t]; endif;
    endfor;
    if o.i0.seg = 0 then
      if FAULT != 6 then
        wrec := true;
        writerecord(s, o.i0.seq);
      endif;
      if o.i0.last & !o.ovf then
        s.pbeg := true;
        if FAULT = 1 then s.lpar := o.started % 2; endif;
      endif;
    endif;
  endif;
  undefine s.xr;
  s.xset := false;

  -- I0
  takerd := false;
  if !o.i0.valid | tr then
    undefine s.i0;
    s.i0.valid := false;
    if (o.aseg = 0 | o.aseg = 2) & o.anext < BMAX then
      s.i0.valid := true;
      s.i0.seg := o.aseg;
      s.i0.seq := o.anext;
      s.i0.last := lc | o.anext + 1 = BMAX;
      s.anext := o.anext + 1;
      if s.i0.last then
        if o.aseg = 0 then s.nbeats := o.anext + 1; endif;
        if o.aseg = 0 & !o.ovf then s.aseg := 1; else s.aseg := DONE; endif;
      endif;
    elsif o.aseg = 1 & o.rd.valid then
      takerd := true;
      if o.rd.data + 1 != o.rrd then error "replayed beats out of order"; endif;
      s.i0.valid := true;
      s.i0.seg := 1;
      s.i0.seq := o.rd.data;
      s.i0.last := o.rrd = o.nbeats;
      if s.i0.last then s.aseg := DONE; endif;
    endif;
  endif;

  -- replay buffer, one port for the record writes and reads
  if takerd then
    undefine s.rd;
    s.rd.valid := false;
  endif;
  if o.aseg = 1 & o.pbeg & o.rrd < o.nbeats & (!o.rd.valid | takerd) then
    if wrec then error "record buffer read and written in one cycle"; endif;
    if o.rec[o.rrd] = BMAX then error "record read before it is written"; endif;
    s.rd.valid := true;
    s.rd.data := o.rec[o.rrd];
    s.rrd := o.rrd + 1;
  endif;

  s.rstop := st;

  -- job end
  if (s.phase = 0 | s.phase = 2) & s.iseg = DONE & s.released = jobtiles(s) then
    s.phase := s.phase + 1;
  endif;

  -- ld_want, registered from the counts after this edge
  if FAULT = 4 then
    s.want := (o.phase = 0 | o.phase = 2) & o.started < jobtiles(o) & o.started - o.released < 2;
  else
    s.want := (s.phase = 0 | s.phase = 2) & s.started < jobtiles(s) & s.started - s.released < 2;
  endif;

  -- A start beat held on the bus waits for ld_want, and the stream waits
  -- with it, so ld_want must stay high until the lane takes its next tile.
  if o.want & !s.want & !(acc & !o.loading) then
    error "ld_want falls before the lane starts its tile";
  endif;

  s.mt := s.i0.valid & (taking(s, false) | taking(s, true));
end;


-- the decoder may put a beat of the lane on the bus
function offer(var s: state_t; d: boolean): boolean;
begin
  if s.pres then return d; endif;
  return !d | s.loading | s.want & s.started < jobtiles(s);
end;

-- Progress of the run: job and pass, then tiles taken in and released,
-- then beats formed, moved and issued in the current pass.
function progress(var s: state_t): score_t;
var stage: 0..6; n: score_t;
begin
  if s.phase = 3 then stage := 6;
  elsif s.phase = 1 then stage := 3;
  elsif s.iseg = DONE then stage := 2 + 3 * (s.phase / 2);
  elsif s.phase = 2 then stage := 4;
  else stage := s.iseg;
  endif;
  n := 2000 * stage + 200 + 16 * s.started + 16 * s.released;
  if s.loading then n := n + 4 * s.wbeats; endif;
  if s.aseg = 1 then
    n := n + 8 * s.rrd;
    if s.rd.valid then n := n - 6; endif;
  elsif s.aseg != DONE then
    n := n + 8 * s.anext;
  endif;
  if s.i0.valid then n := n - 4; endif;
  if s.x.valid then
    n := n - 2;
    for t : slot_t do
      if s.x.rem[t] then n := n - 1; endif;
    endfor;
  endif;
  return n;
end;

-- Every state can reach the end of both jobs. A plain environment makes
-- progress from every state within STEPS edges, and the states on its way
-- are reachable, so progress repeats up to the end. It sends whenever the
-- lane takes a beat, keeps row_stop low, ends each pass with empty beats
-- and starts job 1 as soon as the unit is idle.
function moveson(var s: state_t): boolean;
var t: state_t; p: score_t;
begin
  if s.phase = 3 then return true; endif;
  p := progress(s);
  t := s;
  for i : 1..STEPS do
    if t.phase = 1 then startjob1(t); endif;
    for u : slot_t do t.xr[u] := NOROW; endfor;
    t.xset := true;
    edge(t, t.pres | offer(t, true) & ready(t), false, true);
    if t.phase = 3 | progress(t) > p then return true; endif;
  endfor;
  return false;
end;


-- reset, in every configuration
ruleset c : cfg_t; sh : boolean; o : boolean do
  startstate "configuration"
  begin
    undefine S;
    setup(S, c, sh);
    S.ovf := o & S.cnt[1] > 0;
    S.phase := 0;
    S.pres := false;
    S.started := 0;
    S.released := 0;
    S.loading := false;
    S.want := false;
    S.busy := false;
    S.lpar := 0;
    S.cap.valid := false;
    for b : buf_t do S.buf[b].tile := NONE; endfor;
    S.aseg := 0;
    S.anext := 0;
    S.nbeats := 0;
    S.pbeg := false;
    for i : 0..BMAX-1 do S.rec[i] := BMAX; endfor;
    S.nrec := 0;
    S.rrd := 0;
    S.rd.valid := false;
    S.i0.valid := false;
    S.xset := false;
    S.mt := false;
    S.x.valid := false;
    S.afront := NOROW;
    S.iseg := 0;
    S.ilast := NOROW;
    S.p1.valid := false;
    S.p2.valid := false;
    S.rstop := false;
  end;
end;


ruleset d : boolean; st : boolean; lc : boolean do
  rule "clock"
    (S.phase != 3 | S.p1.valid | S.p2.valid) & offer(S, d) & (!lc | S.aseg = 0 | S.aseg = 2)
    & !(S.i0.valid & !S.xset & taking(S, d))
  ==>
  begin
    edge(S, d, st, lc);
  end;
end;

-- expansion of the I0 beat, chosen just before the edge that moves it to I1a
ruleset a : row_t; b : row_t do
  rule "expand"
    S.mt & !S.xset & (a = NOROW | b = NOROW | a <= b) & rowsok(S, a, b)
  ==>
  begin
    S.xr[0] := a;
    S.xr[1] := b;
    S.xset := true;
  end;
end;

rule "start job 1"
  S.phase = 1
==>
begin
  startjob1(S);
  S.mt := S.i0.valid & (taking(S, false) | taking(S, true));
end;

rule "finished"
  S.phase = 3 & !S.p1.valid & !S.p2.valid
==>
begin
end;


invariant "every state can reach the end of both jobs" moveson(S);

cover "piece reads two tiles" S.p1.valid & S.p1.lo != NOROW;
cover "rest of a beat split at a far tile"
  S.x.valid & !S.x.rem[0] & S.x.rem[1] & S.x.row[0] != NOROW & S.x.row[1] != NOROW
  & rtile(S.x.row[1]) >= rtile(S.x.row[0]) + 2;
cover "rest of a beat split at a bank clash"
  S.x.valid & !S.x.rem[0] & S.x.rem[1] & clash(S.x.row[0], S.x.row[1])
  & rtile(S.x.row[1]) < rtile(S.x.row[0]) + 2;
cover "bank read of a tile still loading"
  S.p2.valid & S.p2.hi != NOROW & S.loading
  & S.base[S.p2.seg] + rtile(S.p2.hi) + 1 = S.started;
cover "waiting piece skips a whole tile"
  S.x.valid & S.ilast != NOROW & S.x.row[1] != NOROW & rtile(S.x.row[1]) >= rtile(S.ilast) + 2;
cover "pass 1 tile taken during pass 0" S.iseg = 0 & S.started > S.base[1] & S.cnt[1] > 0;
cover "job 1 starts in buffer 1" S.phase = 2 & S.base[2] % 2 = 1 & S.started > S.base[2];
cover "ld_want offers a tile one edge after a one-beat tile"
  S.cap.valid & S.cap.half = 1 & S.cap.beat = 0 & !S.loading
  & S.started = S.cap.tile + 1 & S.want;
cover "replayed beat in I0" S.i0.valid & S.i0.seg = 1;
cover "overflow leaves tiles to drain" S.ovf & S.phase = 0 & S.iseg = DONE & S.released < S.base[2];
cover "row_stop holds a beat at I1b" S.rstop & S.x.valid;
