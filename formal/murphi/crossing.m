-- Reset protocol of the memory crossing between clk_core and clk_sdram
--
-- One AXI master with at most two reads and two writes of two beats each,
-- the core-side bridge with its queues and epoch, three crossing FIFOs of
-- depth 2 and the SDRAM side, which serves one command at a time. Either
-- domain can be reset at any point, a bounded number of times. Beats carry
-- the request id and beat index, so ownership and order are checked where
-- they are taken. Any message that its receiver does not expect is an error.

const
  DEPTH      : 2;
  OUTSTANDING: 2;
  BEATS      : 2;
  RESETS     : 3;

  -- Design choices, all true in the RTL. Setting one false gives the
  -- counterexample recorded in the memory controller document.
  EPOCH        : true;   -- requests carry an epoch, old ones end with SLVERR
  WAIT_SEEN    : true;   -- ports open only after the epoch has moved on
  DRAIN_FIRST  : true;   -- and only once every old request has completed
  JOINT_RESET  : true;   -- a reset on either side clears every FIFO
  DATA_FIRST   : true;   -- a write command crosses after all its beats

type
  id_t    : 0..3;
  beat_t  : 0..BEATS-1;
  count_t : 0..BEATS;
  depth_t : 0..DEPTH;
  out_t   : 0..OUTSTANDING;
  epoch_t : 0..1;
  kind_t  : enum { READ, WRITE };

  cmd_t : record
    kind  : kind_t;
    id    : id_t;
    epoch : epoch_t;
  end;

  data_t : record
    id   : id_t;
    beat : beat_t;
  end;

  ret_t : record
    kind  : kind_t;
    id    : id_t;
    beat  : beat_t;
    epoch : epoch_t;
  end;

  read_entry_t : record
    id    : id_t;
    epoch : epoch_t;
  end;

  write_entry_t : record
    id        : id_t;
    epoch     : epoch_t;
    beats_in  : count_t;
    committed : boolean;
  end;

var
  -- raw resets and what is left of the reset budget
  rst_core     : boolean;
  rst_sdram    : boolean;
  resets_left  : 0..RESETS;

  -- master
  m_rd_out     : out_t;
  m_rd_head    : id_t;
  m_rd_beat    : beat_t;
  m_rd_cut     : array [0..OUTSTANDING-1] of boolean;
  m_wr_out     : out_t;
  m_wr_head    : id_t;
  m_wr_sent    : out_t;          -- writes whose beats are all sent
  m_wr_beat    : beat_t;         -- beats sent of the next one
  m_wr_cut     : array [0..OUTSTANDING-1] of boolean;

  -- core-side bridge, on the core reset alone
  epoch        : epoch_t;
  link_seen    : boolean;
  ports_open   : boolean;
  rq           : array [0..OUTSTANDING-1] of read_entry_t;
  rq_count     : out_t;
  r_beat       : beat_t;
  wq           : array [0..OUTSTANDING-1] of write_entry_t;
  wq_count     : out_t;

  -- crossing, on the joint reset
  core_x_rst   : boolean;
  sdram_x_rst  : boolean;
  link_up      : boolean;        -- core side has seen the SDRAM side up
  core_up      : boolean;        -- SDRAM side has seen the core side up
  cmdq         : array [0..DEPTH-1] of cmd_t;
  cmdq_count   : depth_t;
  wdq          : array [0..DEPTH-1] of data_t;
  wdq_count    : depth_t;
  retq         : array [0..DEPTH-1] of ret_t;
  retq_count   : depth_t;

  -- SDRAM side

  ready        : boolean;        -- initialisation done
  cur_valid    : boolean;
  cur          : cmd_t;
  cur_beat     : beat_t;

-- Queue operations

procedure pop_cmdq();
begin
  for i : 0..DEPTH-2 do cmdq[i] := cmdq[i+1]; end;
  undefine cmdq[DEPTH-1];
  cmdq_count := cmdq_count - 1;
end;

procedure pop_wdq();
begin
  for i : 0..DEPTH-2 do wdq[i] := wdq[i+1]; end;
  undefine wdq[DEPTH-1];
  wdq_count := wdq_count - 1;
end;

procedure pop_retq();
begin
  for i : 0..DEPTH-2 do retq[i] := retq[i+1]; end;
  undefine retq[DEPTH-1];
  retq_count := retq_count - 1;
end;

procedure pop_rq();
begin
  for i : 0..OUTSTANDING-2 do rq[i] := rq[i+1]; end;
  undefine rq[OUTSTANDING-1];
  rq_count := rq_count - 1;
  r_beat := 0;
end;

procedure pop_wq();
begin
  for i : 0..OUTSTANDING-2 do wq[i] := wq[i+1]; end;
  undefine wq[OUTSTANDING-1];
  wq_count := wq_count - 1;
end;

-- Resets

procedure clear_crossing();
begin
  undefine cmdq; cmdq_count := 0;
  undefine wdq;  wdq_count  := 0;
  undefine retq; retq_count := 0;
  core_x_rst  := true;
  sdram_x_rst := true;
  link_up     := false;
  core_up     := false;
  ready       := false;
  cur_valid   := false;
  undefine cur;
  cur_beat    := 0;
end;

-- A reset seen by the SDRAM halves only, the core halves keep their contents
procedure clear_sdram_side();
begin
  sdram_x_rst := true;
  link_up     := false;
  core_up     := false;
  ready       := false;
  cur_valid   := false;
  undefine cur;
  cur_beat    := 0;
end;

procedure reset_master_and_bridge();
begin
  m_rd_out := 0; m_rd_head := 0; m_rd_beat := 0;
  m_wr_out := 0; m_wr_head := 0; m_wr_sent := 0; m_wr_beat := 0;
  for i : 0..OUTSTANDING-1 do m_rd_cut[i] := false; m_wr_cut[i] := false; end;
  epoch := 0;
  link_seen := false;
  ports_open := false;
  undefine rq; rq_count := 0; r_beat := 0;
  undefine wq; wq_count := 0;
end;

-- Index of the write entry taking data beats, or OUTSTANDING if none
function fill_index(): 0..OUTSTANDING;
begin
  for i : 0..OUTSTANDING-1 do
    if i < wq_count then
      if !wq[i].committed then return i; end;
    end;
  end;
  return OUTSTANDING;
end;

function link_ok(): boolean;
begin
  if WAIT_SEEN then return link_up & ports_open; else return link_up; end;
end;

function same_epoch(e: epoch_t): boolean;
begin
  if EPOCH then return e = epoch; else return true; end;
end;

function fill_orphan(): boolean;
var f: 0..OUTSTANDING;
begin
  f := fill_index();
  if f = OUTSTANDING then return false; end;
  return !same_epoch(wq[f].epoch);
end;

function fill_complete(): boolean;
var f: 0..OUTSTANDING;
begin
  f := fill_index();
  if f = OUTSTANDING then return false; end;
  return wq[f].beats_in = BEATS;
end;

procedure master_sent_beat();
begin
  if m_wr_beat = BEATS - 1 then
    m_wr_beat := 0;
    m_wr_sent := m_wr_sent + 1;
  else
    m_wr_beat := m_wr_beat + 1;
  end;
end;

startstate
begin
  rst_core := false; rst_sdram := false; resets_left := RESETS;
  reset_master_and_bridge();
  clear_crossing();
end;

-- Reset rules

rule "core reset asserted"
  !rst_core & resets_left > 0
==>
begin
  rst_core := true;
  resets_left := resets_left - 1;
  reset_master_and_bridge();
  clear_crossing();
end;

rule "SDRAM reset asserted"
  !rst_sdram & resets_left > 0
==>
begin
  rst_sdram := true;
  resets_left := resets_left - 1;
  for i : 0..OUTSTANDING-1 do m_rd_cut[i] := true; m_wr_cut[i] := true; end;
  if JOINT_RESET then clear_crossing(); else clear_sdram_side(); end;
end;

rule "core reset released"
  rst_core
==>
begin
  rst_core := false;
end;

rule "SDRAM reset released"
  rst_sdram
==>
begin
  rst_sdram := false;
end;

rule "crossing leaves reset, core side"
  core_x_rst & !rst_core & (!JOINT_RESET | !rst_sdram)
==>
begin
  core_x_rst := false;
end;

rule "crossing leaves reset, SDRAM side"
  sdram_x_rst & !rst_sdram & (!JOINT_RESET | !rst_core)
==>
begin
  sdram_x_rst := false;
end;

-- The SDRAM side stays down for longer than the two-flop synchronizer of
-- link_seen takes, so link_up only rises once its fall has been seen.
rule "core side sees SDRAM side up"
  !link_up & !core_x_rst & !sdram_x_rst & !link_seen
==>
begin
  link_up := true;
end;

rule "SDRAM side sees core side up"
  !core_up & !core_x_rst & !sdram_x_rst
==>
begin
  core_up := true;
end;

rule "link seen rising"
  link_up & !link_seen & !rst_core
==>
begin
  link_seen := true;
end;

rule "link seen falling, epoch moves on"
  !link_up & link_seen
==>
begin
  link_seen := false;
  if EPOCH & (ports_open | !DRAIN_FIRST) then epoch := 1 - epoch; end;
  ports_open := false;
end;

rule "ports open"
  WAIT_SEEN & link_up & link_seen & !ports_open &
  (!DRAIN_FIRST | ((rq_count = 0 | same_epoch(rq[0].epoch)) &
                   (wq_count = 0 | same_epoch(wq[0].epoch))))
==>
begin
  ports_open := true;
end;

rule "SDRAM initialised"
  !sdram_x_rst & !ready
==>
begin
  ready := true;
end;

-- Master requests, accepted by the bridge in the same step

rule "read address"
  !rst_core & m_rd_out < OUTSTANDING & link_ok() & rq_count < OUTSTANDING &
  cmdq_count < DEPTH
==>
var id: id_t;
begin
  id := (m_rd_head + m_rd_out) % 4;
  m_rd_cut[m_rd_out] := false;
  m_rd_out := m_rd_out + 1;
  rq[rq_count].id := id;
  rq[rq_count].epoch := epoch;
  rq_count := rq_count + 1;
  cmdq[cmdq_count].kind := READ;
  cmdq[cmdq_count].id := id;
  cmdq[cmdq_count].epoch := epoch;
  cmdq_count := cmdq_count + 1;
end;

rule "write address"
  !rst_core & m_wr_out < OUTSTANDING & link_ok() & wq_count < OUTSTANDING &
  (DATA_FIRST | cmdq_count < DEPTH)
==>
var id: id_t;
begin
  id := (m_wr_head + m_wr_out) % 4;
  m_wr_cut[m_wr_out] := false;
  m_wr_out := m_wr_out + 1;
  wq[wq_count].id := id;
  wq[wq_count].epoch := epoch;
  wq[wq_count].beats_in := 0;
  wq[wq_count].committed := !DATA_FIRST;
  wq_count := wq_count + 1;
  if !DATA_FIRST then
    cmdq[cmdq_count].kind := WRITE;
    cmdq[cmdq_count].id := id;
    cmdq[cmdq_count].epoch := epoch;
    cmdq_count := cmdq_count + 1;
  end;
end;

-- Write beats go to the fill entry; an old epoch's beats are dropped

rule "write beat"
  !rst_core & m_wr_sent < m_wr_out &
  (!DATA_FIRST | (fill_index() < OUTSTANDING & !fill_complete())) &
  ((DATA_FIRST & fill_orphan()) | (link_ok() & wdq_count < DEPTH))
==>
var f: 0..OUTSTANDING;
begin
  if DATA_FIRST then
    f := fill_index();
    if wq[f].id != (m_wr_head + m_wr_sent) % 4 then error "write beat for another burst"; end;
    if !fill_orphan() then
      wdq[wdq_count].id := wq[f].id;
      wdq[wdq_count].beat := m_wr_beat;
      wdq_count := wdq_count + 1;
    end;
    wq[f].beats_in := wq[f].beats_in + 1;
    -- an old epoch's burst leaves the fill position with its last beat
    if fill_orphan() & wq[f].beats_in = BEATS then wq[f].committed := true; end;
  else
    wdq[wdq_count].id := (m_wr_head + m_wr_sent) % 4;
    wdq[wdq_count].beat := m_wr_beat;
    wdq_count := wdq_count + 1;
  end;
  master_sent_beat();
end;

rule "write command crosses"
  DATA_FIRST & fill_complete() & (fill_orphan() | (link_ok() & cmdq_count < DEPTH))
==>
var f: 0..OUTSTANDING;
begin
  f := fill_index();
  if !fill_orphan() then
    cmdq[cmdq_count].kind := WRITE;
    cmdq[cmdq_count].id := wq[f].id;
    cmdq[cmdq_count].epoch := wq[f].epoch;
    cmdq_count := cmdq_count + 1;
  end;
  wq[f].committed := true;
end;

rule "SDRAM side takes a command"
  !sdram_x_rst & core_up & ready & !cur_valid & cmdq_count > 0
==>
begin
  cur := cmdq[0];
  cur_valid := true;
  cur_beat := 0;
  pop_cmdq();
end;

rule "SDRAM side reads a beat"
  cur_valid & cur.kind = READ & retq_count < DEPTH
==>
begin
  retq[retq_count].kind := READ;
  retq[retq_count].id := cur.id;
  retq[retq_count].beat := cur_beat;
  retq[retq_count].epoch := cur.epoch;
  retq_count := retq_count + 1;
  if cur_beat = BEATS - 1 then
    cur_valid := false;
    undefine cur;
    cur_beat := 0;
  else
    cur_beat := cur_beat + 1;
  end;
end;

-- The controller cannot pause a write burst, so it starts one only when
-- every beat is in the FIFO. A beat of another burst there is an error.
rule "SDRAM side writes a burst"
  cur_valid & cur.kind = WRITE & retq_count < DEPTH
==>
begin
  if wdq_count < BEATS then error "write burst started without its data"; end;
  for b : 0..BEATS-1 do
    if wdq[0].id != cur.id | wdq[0].beat != b then error "write burst took another burst's data"; end;
    pop_wdq();
  end;
  retq[retq_count].kind := WRITE;
  retq[retq_count].id := cur.id;
  retq[retq_count].beat := 0;
  retq[retq_count].epoch := cur.epoch;
  retq_count := retq_count + 1;
  cur_valid := false;
  undefine cur;
  cur_beat := 0;
end;

-- Core-side responses

procedure master_read_beat(id: id_t; beat: beat_t; error_response: boolean);
begin
  if m_rd_out = 0 then error "read beat with no read outstanding"; end;
  if id != m_rd_head then error "read beat of another request"; end;
  if beat != m_rd_beat then error "read beat out of order"; end;
  if error_response & !m_rd_cut[0] then error "SLVERR on a read that no reset cut"; end;
  if beat = BEATS - 1 then
    for i : 0..OUTSTANDING-2 do m_rd_cut[i] := m_rd_cut[i+1]; end;
    m_rd_cut[OUTSTANDING-1] := false;
    m_rd_out := m_rd_out - 1;
    m_rd_head := (m_rd_head + 1) % 4;
    m_rd_beat := 0;
  else
    m_rd_beat := m_rd_beat + 1;
  end;
end;

procedure master_write_response(id: id_t; error_response: boolean);
begin
  if m_wr_out = 0 | m_wr_sent = 0 then error "write response with no write complete"; end;
  if id != m_wr_head then error "write response of another request"; end;
  if error_response & !m_wr_cut[0] then error "SLVERR on a write that no reset cut"; end;
  for i : 0..OUTSTANDING-2 do m_wr_cut[i] := m_wr_cut[i+1]; end;
  m_wr_cut[OUTSTANDING-1] := false;
  m_wr_out := m_wr_out - 1;
  m_wr_sent := m_wr_sent - 1;
  m_wr_head := (m_wr_head + 1) % 4;
end;

rule "stale return dropped"
  !rst_core & retq_count > 0 & !same_epoch(retq[0].epoch)
==>
begin
  pop_retq();
end;

rule "read beat returned"
  !rst_core & retq_count > 0 & same_epoch(retq[0].epoch) & retq[0].kind = READ &
  !(rq_count > 0 & !same_epoch(rq[0].epoch))
==>
begin
  if rq_count = 0 then error "read beat with no read queued"; end;
  if retq[0].id != rq[0].id then error "returned read beat of another request"; end;
  if retq[0].beat != r_beat then error "returned read beat out of order"; end;
  master_read_beat(rq[0].id, r_beat, false);
  if r_beat = BEATS - 1 then pop_rq(); else r_beat := r_beat + 1; end;
  pop_retq();
end;

rule "orphaned read beat completed with SLVERR"
  !rst_core & rq_count > 0 & !same_epoch(rq[0].epoch)
==>
begin
  master_read_beat(rq[0].id, r_beat, true);
  if r_beat = BEATS - 1 then pop_rq(); else r_beat := r_beat + 1; end;
end;

rule "write response returned"
  !rst_core & retq_count > 0 & same_epoch(retq[0].epoch) & retq[0].kind = WRITE &
  !(wq_count > 0 & !same_epoch(wq[0].epoch))
==>
begin
  if wq_count = 0 then error "write response with no write queued"; end;
  if !wq[0].committed | wq[0].beats_in != BEATS then error "write response before the burst crossed"; end;
  if retq[0].id != wq[0].id then error "returned write response of another request"; end;
  master_write_response(wq[0].id, false);
  pop_wq();
  pop_retq();
end;

rule "orphaned write completed with SLVERR"
  !rst_core & wq_count > 0 & !same_epoch(wq[0].epoch) & wq[0].beats_in = BEATS
==>
begin
  master_write_response(wq[0].id, true);
  pop_wq();
end;

-- Properties

invariant "master and bridge agree on reads"
  rst_core | m_rd_out = rq_count;

invariant "master and bridge agree on writes"
  rst_core | m_wr_out = wq_count;

invariant "a write that is sending data has its bridge entry"
  rst_core | !DATA_FIRST | m_wr_sent >= m_wr_out | fill_index() < OUTSTANDING;

invariant "a write that is sending data has its bridge entry"
  rst_core | !DATA_FIRST | m_wr_sent >= m_wr_out | fill_index() < OUTSTANDING;

liveness "every request completes"
  m_rd_out = 0 & m_wr_out = 0;
