const
  NGROUP: 2;
  NPAGE: 5;                   -- DC page, two home pages, two overflow pages
  NBUF: 4;                    -- buffers 0 and 1 inbound, 2 and 3 outbound
  MAXOUT: 4;                  -- commands outstanding per direction
  NSCAN: 4;                   -- scan NSCAN is the final pass
  RESETS: 2;
  WAIT_WRITE_DONE: true;      -- a page-in waits for every issued page-out of its page
  WAIT_ACK_LOW: true;         -- a new flush request waits for the old acknowledge to fall
  DC_PAGE: 0;

type
  group_t: 0..NGROUP-1;
  page_t: 0..NPAGE-1;
  buf_t: 0..NBUF-1;
  scan_t: 0..NSCAN;
  version_t: 0..NSCAN;
  count_t: 0..MAXOUT;
  slot_t: 0..MAXOUT-1;
  seq_t: 0..8;

  data_t: record
    version: version_t;
    link: boolean;
  end;

  read_kind_t: enum { RK_HEADER, RK_BODY, RK_OVERFLOW, RK_DC, RK_END };
  read_cmd_t: record
    page: page_t;
    kind: read_kind_t;
    group: group_t;
    buffer: buf_t;
  end;
  write_cmd_t: record
    page: page_t;
    buffer: buf_t;
  end;
  pending_t: record
    page: page_t;
    data: data_t;
    applied: boolean;
  end;

  phase_t: enum { P_WAIT_LOW, P_REQUEST, P_RUN, P_DONE };
  read_state_t: enum { R_IDLE, R_HEADER_ISSUED, R_HEADER_DONE, R_BODY_ISSUED, R_LOADED, R_READING, R_DONE };
  write_state_t: enum { W_IDLE, W_HOLD, W_NEED_OVERFLOW, W_SPILL, W_OVERFLOW_OUT, W_OUT };
  dc_state_t: enum { D_IDLE, D_ISSUED, D_LOADED, D_OUT };
  owner_t: enum { O_FREE, O_FILL, O_HOLD, O_WRITE, O_DRAIN };

var
  -- DRAM and mover
  memory: array [page_t] of data_t;
  mover_read: array [slot_t] of page_t;
  mover_read_count: count_t;
  mover_write: array [slot_t] of page_t;
  mover_write_count: count_t;
  mover_pending: array [slot_t] of pending_t;
  mover_pending_count: count_t;
  flush_ack: boolean;

  -- block
  phase: phase_t;
  flush_req: boolean;
  resets_left: 0..RESETS;
  scan: scan_t;
  read_seq: seq_t;
  read_queue: array [slot_t] of read_cmd_t;
  read_count: count_t;
  write_queue: array [slot_t] of write_cmd_t;
  write_count: count_t;
  done_queue: array [slot_t] of page_t;
  done_count: count_t;
  read_state: array [group_t] of read_state_t;
  header_link: array [group_t] of boolean;
  land_left: array [group_t] of 0..2;
  home_buffer: array [group_t] of buf_t;
  overflow_buffer: array [group_t] of buf_t;
  write_state: array [group_t] of write_state_t;
  write_link: array [group_t] of boolean;
  write_home: array [group_t] of buf_t;
  write_overflow: array [group_t] of buf_t;
  dc_state: dc_state_t;
  dc_buffer: buf_t;
  owner: array [buf_t] of owner_t;
  contents: array [buf_t] of data_t;

  -- last value the block sent to each page in this image
  expected: array [page_t] of data_t;

-- SCHEDULE

function is_dc_scan(s: scan_t): boolean;
begin
  return s = 0 | s = 3;
end;

function reads_records(s: scan_t): boolean;
begin
  return s = 2 | s = NSCAN;
end;

function home_page(g: group_t): page_t;
begin
  return 1 + g;
end;

function overflow_page(g: group_t): page_t;
begin
  return 3 + g;
end;

-- Header of group g+1 goes out before body of group g, so the body command
-- of the next group never waits a round trip for its header.
function seq_kind(s: scan_t; i: seq_t): read_kind_t;
var
  j: 0..8;
begin
  if is_dc_scan(s) then
    if i = 0 then return RK_DC; else return RK_END; endif;
  endif;
  if !reads_records(s) then
    return RK_END;
  endif;
  if s = NSCAN then
    if i = 0 then return RK_DC; endif;
    j := i - 1;
  else
    j := i;
  endif;
  switch j
    case 0: return RK_HEADER;
    case 1: return RK_HEADER;
    case 2: return RK_BODY;
    case 3: return RK_OVERFLOW;
    case 4: return RK_BODY;
    case 5: return RK_OVERFLOW;
    else return RK_END;
  endswitch;
end;

function seq_group(s: scan_t; i: seq_t): group_t;
var
  j: 0..8;
begin
  if s = NSCAN then
    if i = 0 then return 0; endif;
    j := i - 1;
  else
    j := i;
  endif;
  switch j
    case 1: return 1;
    case 4: return 1;
    case 5: return 1;
    else return 0;
  endswitch;
end;

function page_out_pending(p: page_t): boolean;
begin
  for i: slot_t do
    if i < write_count & write_queue[i].page = p then return true; endif;
    if i < done_count & done_queue[i] = p then return true; endif;
  endfor;
  return false;
end;

function free_buffer(first: buf_t): boolean;
begin
  return owner[first] = O_FREE | owner[first + 1] = O_FREE;
end;

function take_buffer(first: buf_t): buf_t;
begin
  if owner[first] = O_FREE then return first; endif;
  return first + 1;
end;

procedure release(b: buf_t);
begin
  owner[b] := O_FREE;
  undefine contents[b];
end;

procedure push_read(p: page_t; k: read_kind_t; g: group_t; b: buf_t);
begin
  assert read_count < MAXOUT "too many read commands";
  assert !WAIT_WRITE_DONE | !page_out_pending(p) "page-in before write-done";
  read_queue[read_count].page := p;
  read_queue[read_count].kind := k;
  read_queue[read_count].group := g;
  if k != RK_HEADER then
    read_queue[read_count].buffer := b;
  endif;
  read_count := read_count + 1;
  mover_read[mover_read_count] := p;
  mover_read_count := mover_read_count + 1;
end;

procedure push_write(p: page_t; b: buf_t);
begin
  assert write_count + done_count < MAXOUT "too many write commands";
  write_queue[write_count].page := p;
  write_queue[write_count].buffer := b;
  write_count := write_count + 1;
  mover_write[mover_write_count] := p;
  mover_write_count := mover_write_count + 1;
  owner[b] := O_DRAIN;
  expected[p] := contents[b];
end;

procedure clear_scan();
begin
  read_seq := 0;
  for g: group_t do
    read_state[g] := R_IDLE;
    write_state[g] := W_IDLE;
    undefine header_link[g];
    land_left[g] := 0;
    undefine home_buffer[g];
    undefine overflow_buffer[g];
    undefine write_link[g];
    undefine write_home[g];
    undefine write_overflow[g];
  endfor;
  dc_state := D_IDLE;
  undefine dc_buffer;
  if !reads_records(scan) then
    for g: group_t do
      read_state[g] := R_DONE;
    endfor;
  endif;
end;

procedure reset_block();
begin
  phase := P_WAIT_LOW;
  flush_req := false;
  scan := 0;
  read_count := 0;
  write_count := 0;
  done_count := 0;
  undefine read_queue;
  undefine write_queue;
  undefine done_queue;
  for b: buf_t do
    release(b);
  endfor;
  undefine expected;
  clear_scan();
end;

startstate "power on"
begin
  for p: page_t do
    memory[p].version := 0;
    memory[p].link := false;
  endfor;
  mover_read_count := 0;
  mover_write_count := 0;
  mover_pending_count := 0;
  undefine mover_read;
  undefine mover_write;
  undefine mover_pending;
  flush_ack := false;
  resets_left := RESETS;
  reset_block();
end;

-- RESET AND FLUSH

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_block();
end;

rule "acknowledge low, raise flush request"
  phase = P_WAIT_LOW & (!flush_ack | !WAIT_ACK_LOW)
==>
begin
  flush_req := true;
  phase := P_REQUEST;
end;

rule "flush acknowledged"
  phase = P_REQUEST & flush_ack
==>
begin
  flush_req := false;
  phase := P_RUN;
end;

rule "mover flushes"
  flush_req & !flush_ack
==>
begin
  mover_read_count := 0;
  mover_write_count := 0;
  mover_pending_count := 0;
  undefine mover_read;
  undefine mover_write;
  undefine mover_pending;
  flush_ack := true;
end;

rule "mover drops acknowledge"
  !flush_req & flush_ack
==>
begin
  flush_ack := false;
end;

-- MOVER

rule "read beat"
  mover_read_count > 0 & phase = P_RUN
==>
var
  p: page_t;
  d: data_t;
  g: group_t;
  b: buf_t;
begin
  p := mover_read[0];
  d := memory[p];
  for i: slot_t do
    if i + 1 < mover_read_count then mover_read[i] := mover_read[i + 1]; endif;
  endfor;
  mover_read_count := mover_read_count - 1;
  undefine mover_read[mover_read_count];

  if read_count = 0 then
    error "read beat with no read command outstanding";
  endif;
  assert read_queue[0].page = p "read beat of another command";
  if !isundefined(expected[p].version) then
    assert d = expected[p] "page-in returned stale data";
  endif;

  g := read_queue[0].group;
  switch read_queue[0].kind
    case RK_HEADER:
      assert read_state[g] = R_HEADER_ISSUED "header beat in wrong state";
      header_link[g] := d.link;
      read_state[g] := R_HEADER_DONE;
    case RK_BODY, RK_OVERFLOW:
      b := read_queue[0].buffer;
      assert owner[b] = O_FILL "read beat into a buffer not being filled";
      assert read_state[g] = R_BODY_ISSUED "body beat in wrong state";
      -- a folded overflow is a second command into the home buffer
      owner[b] := O_HOLD;
      for i: slot_t do
        if i > 0 & i < read_count & read_queue[i].kind != RK_HEADER & read_queue[i].buffer = b then
          owner[b] := O_FILL;
        endif;
      endfor;
      contents[b] := d;
      land_left[g] := land_left[g] - 1;
      if land_left[g] = 0 then
        read_state[g] := R_LOADED;
      endif;
    case RK_DC:
      b := read_queue[0].buffer;
      assert owner[b] = O_FILL "DC beat into a buffer not being filled";
      assert dc_state = D_ISSUED "DC beat in wrong state";
      owner[b] := O_HOLD;
      contents[b] := d;
      dc_state := D_LOADED;
  endswitch;

  for i: slot_t do
    if i + 1 < read_count then read_queue[i] := read_queue[i + 1]; endif;
  endfor;
  read_count := read_count - 1;
  undefine read_queue[read_count];
end;

rule "write beat"
  write_count > 0 & phase = P_RUN
==>
var
  b: buf_t;
begin
  if mover_write_count = 0 then
    error "write beat with no write command at the mover";
  endif;
  assert mover_write[0] = write_queue[0].page "write beat of another command";
  b := write_queue[0].buffer;
  assert owner[b] = O_DRAIN "write beat from a buffer not being drained";

  mover_pending[mover_pending_count].page := mover_write[0];
  mover_pending[mover_pending_count].data := contents[b];
  mover_pending[mover_pending_count].applied := false;
  mover_pending_count := mover_pending_count + 1;
  for i: slot_t do
    if i + 1 < mover_write_count then mover_write[i] := mover_write[i + 1]; endif;
  endfor;
  mover_write_count := mover_write_count - 1;
  undefine mover_write[mover_write_count];

  done_queue[done_count] := write_queue[0].page;
  done_count := done_count + 1;
  release(b);
  for i: slot_t do
    if i + 1 < write_count then write_queue[i] := write_queue[i + 1]; endif;
  endfor;
  write_count := write_count - 1;
  undefine write_queue[write_count];
end;

-- The mover may land writes in any order, but reports them in command order.
ruleset i: slot_t do
  rule "write lands in DRAM"
    i < mover_pending_count & !mover_pending[i].applied
  ==>
  begin
    memory[mover_pending[i].page] := mover_pending[i].data;
    mover_pending[i].applied := true;
  end;
endruleset;

rule "write-done"
  mover_pending_count > 0 & mover_pending[0].applied
==>
begin
  if phase = P_RUN | phase = P_DONE then
    if done_count = 0 then
      error "write-done with no write outstanding";
    endif;
    assert done_queue[0] = mover_pending[0].page "write-done out of order";
    for i: slot_t do
      if i + 1 < done_count then done_queue[i] := done_queue[i + 1]; endif;
    endfor;
    done_count := done_count - 1;
    undefine done_queue[done_count];
  endif;
  for i: slot_t do
    if i + 1 < mover_pending_count then mover_pending[i] := mover_pending[i + 1]; endif;
  endfor;
  mover_pending_count := mover_pending_count - 1;
  undefine mover_pending[mover_pending_count];
end;

-- READ ISSUE

rule "issue page-in"
  phase = P_RUN & seq_kind(scan, read_seq) != RK_END & read_count < MAXOUT
==>
var
  k: read_kind_t;
  g: group_t;
  b: buf_t;
  first: buf_t;
begin
  k := seq_kind(scan, read_seq);
  g := seq_group(scan, read_seq);
  switch k
    case RK_HEADER:
      if !WAIT_WRITE_DONE | !page_out_pending(home_page(g)) then
        push_read(home_page(g), RK_HEADER, g, 0);
        read_state[g] := R_HEADER_ISSUED;
        read_seq := read_seq + 1;
      endif;
    case RK_BODY:
      if read_state[g] = R_HEADER_DONE & free_buffer(0)
         & (!WAIT_WRITE_DONE | !page_out_pending(home_page(g))) then
        b := take_buffer(0);
        owner[b] := O_FILL;
        home_buffer[g] := b;
        push_read(home_page(g), RK_BODY, g, b);
        read_state[g] := R_BODY_ISSUED;
        if header_link[g] then
          land_left[g] := 2;
          read_seq := read_seq + 1;
        else
          land_left[g] := 1;
          read_seq := read_seq + 2;
        endif;
      endif;
    case RK_OVERFLOW:
      if free_buffer(0) & (!WAIT_WRITE_DONE | !page_out_pending(overflow_page(g))) then
        b := take_buffer(0);
        owner[b] := O_FILL;
        overflow_buffer[g] := b;
        push_read(overflow_page(g), RK_OVERFLOW, g, b);
        read_seq := read_seq + 1;
      endif;
    case RK_DC:
      -- DC scans stream through in0, the final pass keeps its DC window in out0.
      if scan = NSCAN then first := 2; else first := 0; endif;
      if owner[first] = O_FREE & (!WAIT_WRITE_DONE | !page_out_pending(DC_PAGE)) then
        owner[first] := O_FILL;
        dc_buffer := first;
        push_read(DC_PAGE, RK_DC, 0, first);
        dc_state := D_ISSUED;
        read_seq := read_seq + 1;
      endif;
  endswitch;
end;

-- An overflow of one word is paged into word 0 of the group's home buffer and
-- takes no buffer of its own. Any linked group may do so here.
rule "issue folded overflow page-in"
  phase = P_RUN & seq_kind(scan, read_seq) = RK_OVERFLOW & read_count < MAXOUT
  & (!WAIT_WRITE_DONE | !page_out_pending(overflow_page(seq_group(scan, read_seq))))
==>
var
  g: group_t;
  b: buf_t;
begin
  g := seq_group(scan, read_seq);
  b := home_buffer[g];
  owner[b] := O_FILL;
  push_read(overflow_page(g), RK_OVERFLOW, g, b);
  read_seq := read_seq + 1;
end;

-- RECORD READER

ruleset g: group_t do
  rule "reader starts group"
    phase = P_RUN & reads_records(scan) & read_state[g] = R_LOADED
    & (g = 0 | read_state[g - 1] = R_DONE)
  ==>
  begin
    read_state[g] := R_READING;
  end;

  -- The reader finishes a group only while the writer takes the same group,
  -- because the record pipeline between them holds a few blocks at most.
  rule "reader finishes group"
    phase = P_RUN & read_state[g] = R_READING
    & (scan = NSCAN | write_state[g] = W_HOLD | write_state[g] = W_SPILL)
  ==>
  begin
    release(home_buffer[g]);
    undefine home_buffer[g];
    if !isundefined(overflow_buffer[g]) then
      release(overflow_buffer[g]);
      undefine overflow_buffer[g];
    endif;
    read_state[g] := R_DONE;
  end;
endruleset;

-- RECORD WRITER

ruleset g: group_t do
  rule "writer takes home buffer"
    phase = P_RUN & scan < NSCAN & !is_dc_scan(scan) & write_state[g] = W_IDLE
    & (read_state[g] = R_READING | read_state[g] = R_DONE)
    & (g = 0 | write_state[g - 1] = W_OUT) & free_buffer(2)
  ==>
  var
    b: buf_t;
  begin
    b := take_buffer(2);
    owner[b] := O_WRITE;
    write_home[g] := b;
    write_link[g] := reads_records(scan) & header_link[g];
    write_state[g] := W_HOLD;
  end;

  rule "records cross word 256"
    phase = P_RUN & write_state[g] = W_HOLD
  ==>
  begin
    write_state[g] := W_NEED_OVERFLOW;
  end;

  rule "writer takes overflow buffer"
    phase = P_RUN & write_state[g] = W_NEED_OVERFLOW & free_buffer(2)
  ==>
  var
    b: buf_t;
  begin
    b := take_buffer(2);
    owner[b] := O_WRITE;
    write_overflow[g] := b;
    contents[b].version := scan + 1;
    contents[b].link := false;
    write_link[g] := true;
    write_state[g] := W_SPILL;
  end;

  -- A spilled group sends its overflow page first, so that buffer is free
  -- while the home page still drains.
  rule "writer issues overflow page-out"
    phase = P_RUN & read_state[g] = R_DONE & write_state[g] = W_SPILL
    & write_count + done_count < MAXOUT
  ==>
  begin
    push_write(overflow_page(g), write_overflow[g]);
    write_state[g] := W_OVERFLOW_OUT;
  end;

  rule "writer issues home page-out"
    phase = P_RUN & read_state[g] = R_DONE
    & (write_state[g] = W_OVERFLOW_OUT | (write_state[g] = W_HOLD & !write_link[g]))
    & write_count + done_count < MAXOUT
  ==>
  begin
    contents[write_home[g]].version := scan + 1;
    contents[write_home[g]].link := write_link[g];
    push_write(home_page(g), write_home[g]);
    write_state[g] := W_OUT;
  end;
endruleset;

-- DC STORE

rule "DC read-modify-write and page-out"
  phase = P_RUN & is_dc_scan(scan) & dc_state = D_LOADED & write_count + done_count < MAXOUT
==>
begin
  contents[dc_buffer].version := scan + 1;
  contents[dc_buffer].link := false;
  push_write(DC_PAGE, dc_buffer);
  dc_state := D_OUT;
end;

-- PASS SEQUENCER

rule "scan complete"
  phase = P_RUN & scan < NSCAN
  & (is_dc_scan(scan) -> dc_state = D_OUT)
  & (!is_dc_scan(scan) -> (forall g: group_t do write_state[g] = W_OUT endforall))
==>
begin
  scan := scan + 1;
  clear_scan();
end;

rule "final pass complete"
  phase = P_RUN & scan = NSCAN & dc_state = D_LOADED
  & (forall g: group_t do read_state[g] = R_DONE endforall)
  & write_count = 0 & done_count = 0
==>
begin
  release(dc_buffer);
  undefine dc_buffer;
  dc_state := D_IDLE;
  phase := P_DONE;
end;

rule "idle after image"
  phase = P_DONE
==>
begin
end;

-- PROPERTIES

invariant "no more than MAXOUT commands per direction"
  read_count <= MAXOUT & write_count + done_count <= MAXOUT;

invariant "a buffer has one owner"
  forall b: buf_t do
    (owner[b] = O_FILL ->
       (exists i: slot_t do i < read_count & read_queue[i].kind != RK_HEADER
                            & read_queue[i].buffer = b endexists))
    & (owner[b] = O_DRAIN ->
       (exists i: slot_t do i < write_count & write_queue[i].buffer = b endexists))
  endforall;

invariant "no page-out from a buffer twice"
  forall i: slot_t do forall j: slot_t do
    (i < write_count & j < write_count & i != j) -> write_queue[i].buffer != write_queue[j].buffer
  endforall endforall;

invariant "a spilled group holds both outbound buffers"
  forall g: group_t do
    write_state[g] = W_SPILL -> (owner[2] = O_WRITE & owner[3] = O_WRITE)
  endforall;

invariant "no command while the flush request is high"
  flush_req -> (read_count = 0 & write_count = 0 & done_count = 0);

liveness "every image completes"
  phase = P_DONE;
