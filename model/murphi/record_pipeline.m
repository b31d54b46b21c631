const
  NGROUP: 2;
  GBLOCKS: 2;                 -- blocks per group
  NBLOCK: 4;
  PAGE: 4;                    -- words per page, word 0 of the home page is the header
  MAXLEN: 3;                  -- record words
  STORE: 2;                   -- map store entries
  DIRECTORY: 2;               -- directory queue entries
  NPATTERN: 4;

type
  group_t: 0..NGROUP-1;
  block_t: 0..NBLOCK-1;
  len_t: 1..MAXLEN;
  addr_t: 0..2*PAGE-1;
  word_t: 0..PAGE-1;
  inbuf_t: 0..1;
  outbuf_t: 0..1;
  store_idx_t: 0..STORE-1;
  dir_idx_t: 0..DIRECTORY-1;
  cmd_t: 0..6;                -- header 0, header 1, body 0, overflow 0, body 1, overflow 1, end

  -- a word of a page buffer: which block and which word of its record
  tag_t: record
    block: block_t;
    index: 0..MAXLEN-1;
  end;

  entry_t: record
    block: block_t;
    start: addr_t;
    length: len_t;
  end;

  capture_t: enum { C_IDLE, C_SUM, C_LENGTH, C_HOLD };
  writer_t: enum { W_RUN, W_HEADER, W_DONE };

var
  pattern: 0..NPATTERN-1;
  started: boolean;

  -- link and fill
  issued: cmd_t;              -- commands issued so far
  delivering: cmd_t;          -- command whose beats arrive now
  beat: addr_t;               -- next beat address of that command
  header_seen: array [group_t] of boolean;
  home_in: array [group_t] of inbuf_t;
  overflow_in: array [group_t] of inbuf_t;
  in_busy: array [inbuf_t] of boolean;
  in_word: array [inbuf_t] of array [word_t] of tag_t;

  -- walker
  walk_group: group_t;
  walk_block: 0..GBLOCKS;     -- records of the group found so far
  next_map: addr_t;
  capture: capture_t;
  capture_entry: entry_t;
  walked: 0..NBLOCK;

  -- directory queue and read-ahead
  directory: array [dir_idx_t] of entry_t;
  dir_count: 0..DIRECTORY;
  dir_pending: boolean;       -- directory read in flight
  dir_out: entry_t;
  ahead_valid: boolean;
  ahead_entry: entry_t;
  map_pending: boolean;       -- map word read in flight
  map_entry: entry_t;

  -- map store: read-ahead writes, decoder and reader read
  store: array [store_idx_t] of entry_t;
  store_count: 0..STORE;
  decoder_taken: 0..STORE;    -- entries of the store the decoder already has

  -- decoder and event buffers
  decoding: boolean;
  decode_block: block_t;
  events: array [0..1] of block_t;
  event_count: 0..2;
  next_decode: 0..NBLOCK;

  -- reader
  reading: boolean;
  read_entry: entry_t;
  read_index: 0..MAXLEN;
  out_valid: boolean;
  out_tag: tag_t;
  out_last: boolean;

  -- merge and packer
  merged_valid: boolean;
  merged_block: block_t;
  packing: boolean;
  pack_block: block_t;
  pack_index: 0..MAXLEN;

  -- writer
  writer: writer_t;
  write_group: group_t;
  write_block: 0..GBLOCKS;
  write_cursor: addr_t;
  home_out: outbuf_t;
  overflow_out: outbuf_t;
  out_busy: array [outbuf_t] of boolean;
  out_word: array [outbuf_t] of array [word_t] of tag_t;
  draining: boolean;
  drain_group: group_t;
  drain_home: outbuf_t;
  drain_overflow: outbuf_t;
  drain_addr: addr_t;
  written: 0..NGROUP;

-- RECORD LENGTHS

function old_length(p: 0..NPATTERN-1; b: block_t): len_t;
begin
  switch p
    case 0: if b = 1 then return 2; else return 1; endif;
    case 1: if b = 0 | b = 3 then return 3; else return 2; endif;
    case 2: if b = 2 then return 1; else return 2; endif;
    else return 3;
  endswitch;
end;

function new_length(p: 0..NPATTERN-1; b: block_t): len_t;
begin
  if p = 2 | old_length(p, b) = MAXLEN then
    return old_length(p, b);
  endif;
  return old_length(p, b) + 1;
end;

function start_of(newer: boolean; b: block_t): addr_t;
var
  a: 0..16;
begin
  a := 1;
  if b % GBLOCKS = 1 then
    if newer then a := a + new_length(pattern, b - 1); else a := a + old_length(pattern, b - 1); endif;
  endif;
  return a;
end;

function used_of(newer: boolean; g: group_t): 0..16;
var
  b: block_t;
begin
  b := g * GBLOCKS + GBLOCKS - 1;
  if newer then return start_of(true, b) + new_length(pattern, b); endif;
  return start_of(false, b) + old_length(pattern, b);
end;

function tag_at(newer: boolean; g: group_t; a: addr_t): tag_t;
var
  t: tag_t;
  b: block_t;
begin
  b := g * GBLOCKS;
  if a >= start_of(newer, g * GBLOCKS + 1) then b := b + 1; endif;
  t.block := b;
  t.index := a - start_of(newer, b);
  return t;
end;

function length_of(b: block_t): len_t;
begin
  return old_length(pattern, b);
end;

-- LINK COMMANDS

function cmd_group(c: cmd_t): group_t;
begin
  if c = 1 | c >= 4 then return 1; endif;
  return 0;
end;

function cmd_is_header(c: cmd_t): boolean;
begin
  return c <= 1;
end;

function cmd_is_overflow(c: cmd_t): boolean;
begin
  return c = 3 | c = 5;
end;

function cmd_needed(c: cmd_t): boolean;
begin
  if cmd_is_overflow(c) then
    return used_of(false, cmd_group(c)) > PAGE;
  endif;
  return c < 6;
end;

function cmd_first(c: cmd_t): addr_t;
begin
  if cmd_is_overflow(c) then return PAGE; endif;
  if cmd_is_header(c) then return 0; endif;
  return 1;
end;

function cmd_end(c: cmd_t): 0..16;
var
  u: 0..16;
begin
  if cmd_is_header(c) then return 1; endif;
  u := used_of(false, cmd_group(c));
  if cmd_is_overflow(c) then return u; endif;
  if u > PAGE then return PAGE; endif;
  return u;
end;

function next_cmd(c: cmd_t): cmd_t;
begin
  if c = 6 then return 6; endif;
  if c + 1 < 6 & !cmd_needed(c + 1) then return c + 2; endif;
  return c + 1;
end;

-- An overflow of one word lands in word 0 of the home buffer, which the body
-- never fills, and takes no buffer of its own.
function folded(c: cmd_t): boolean;
begin
  return cmd_is_overflow(c) & used_of(false, cmd_group(c)) = PAGE + 1;
end;

function in_buffer_of(g: group_t; a: addr_t): inbuf_t;
begin
  if a >= PAGE then return overflow_in[g]; endif;
  return home_in[g];
end;

-- a record word is in its buffer once the fill has passed it
function landed(g: group_t; a: addr_t): boolean;
var
  c: cmd_t;
begin
  if a >= PAGE then c := 3 + 2 * g; else c := 2 + 2 * g; endif;
  return delivering > c | (delivering = c & a < beat);
end;

startstate "begin scan"
begin
  pattern := 0;
  started := false;
  issued := 0;
  delivering := 0;
  beat := 0;
  for g: group_t do
    header_seen[g] := false;
    undefine home_in[g];
    undefine overflow_in[g];
  endfor;
  for i: inbuf_t do
    in_busy[i] := false;
    undefine in_word[i];
  endfor;
  walk_group := 0;
  walk_block := 0;
  next_map := 1;
  capture := C_IDLE;
  undefine capture_entry;
  walked := 0;
  undefine directory;
  dir_count := 0;
  dir_pending := false;
  undefine dir_out;
  ahead_valid := false;
  undefine ahead_entry;
  map_pending := false;
  undefine map_entry;
  undefine store;
  store_count := 0;
  decoder_taken := 0;
  decoding := false;
  undefine decode_block;
  undefine events;
  event_count := 0;
  next_decode := 0;
  reading := false;
  undefine read_entry;
  read_index := 0;
  out_valid := false;
  undefine out_tag;
  out_last := false;
  merged_valid := false;
  undefine merged_block;
  packing := false;
  undefine pack_block;
  pack_index := 0;
  writer := W_RUN;
  write_group := 0;
  write_block := 0;
  write_cursor := 1;
  undefine home_out;
  undefine overflow_out;
  for i: outbuf_t do
    out_busy[i] := false;
    undefine out_word[i];
  endfor;
  draining := false;
  undefine drain_group;
  undefine drain_home;
  undefine drain_overflow;
  drain_addr := 0;
  written := 0;
end;

ruleset p: 1..NPATTERN-1 do
  rule "choose record lengths"
    !started & pattern = 0
  ==>
  begin
    pattern := p;
  end;
endruleset;

-- CLOCK

-- Inputs of one cycle: the mover offers a beat, the decoder starts or
-- finishes a block, the unpacker takes a word, the packer offers a word,
-- the mover takes a page-out beat.
ruleset mover_beat: boolean; decoder_begin: boolean; decoder_end: boolean;
        unpack_ready: boolean; pack_offer: boolean; drain_ready: boolean do
rule "clock"
  written < NGROUP | out_busy[0] | out_busy[1]
==>
var
  -- decisions taken from the current state
  issue: boolean;
  take_beat: boolean;
  beat_group: group_t;
  beat_buffer: inbuf_t;
  fill_write: boolean;
  capture_now: boolean;
  lower: 0..16;
  entry_out: boolean;
  snoop: boolean;
  dir_write: boolean;
  dir_read: boolean;
  ahead_read: boolean;
  ahead_buffer: inbuf_t;
  store_room: boolean;
  reader_start: boolean;
  reader_read: boolean;
  reader_buffer: inbuf_t;
  reader_addr: addr_t;
  reader_done: boolean;
  out_take: boolean;
  merge_take: boolean;
  decoder_start: boolean;
  decoder_commit: boolean;
  pack_start: boolean;
  word_addr: addr_t;
  word_buffer: outbuf_t;
  pack_take: boolean;
  need_overflow: boolean;
  t: tag_t;
  e: entry_t;
  b: inbuf_t;
  free_slot: 0..1;
begin
  started := true;

  -- PAGE-IN ISSUE
  issue := false;
  if issued < 6 & issued <= delivering + 3 then
    if cmd_is_header(issued) then
      issue := true;
    elsif header_seen[cmd_group(issued)] & (folded(issued) | !in_busy[0] | !in_busy[1]) then
      issue := true;
    endif;
  endif;

  -- READ BEAT AND WALKER
  take_beat := false;
  fill_write := false;
  capture_now := false;
  if delivering < issued & mover_beat then
    beat_group := cmd_group(delivering);
    if cmd_is_header(delivering) then
      take_beat := true;
    else
      -- Beats that may hold the next map wait while its length is computed.
      if capture = C_IDLE then
        take_beat := true;
        capture_now := beat = next_map & beat_group = walk_group & walked < NBLOCK;
      elsif beat_group = capture_entry.block / GBLOCKS then
        -- after the group's last map no beat of the group is a map
        if capture_entry.block % GBLOCKS = GBLOCKS - 1 then
          take_beat := true;
        elsif capture = C_LENGTH | capture = C_HOLD then
          -- the record end is known from the length stage on
          take_beat := beat < next_map;
        else
          if length_of(capture_entry.block) >= 2 then lower := capture_entry.start + 2;
          else lower := capture_entry.start + 1; endif;
          take_beat := beat < lower;
        endif;
      endif;
      if take_beat then
        fill_write := true;
        beat_buffer := in_buffer_of(beat_group, beat);
      endif;
    endif;
  endif;

  -- entry leaves the walker: snoop into the store, or into the directory
  entry_out := false;
  snoop := false;
  dir_write := false;
  if capture = C_LENGTH | capture = C_HOLD then
    if dir_count = 0 & !dir_pending & !ahead_valid & !map_pending & store_count < STORE then
      snoop := true;
      entry_out := true;
    elsif dir_count < DIRECTORY then
      dir_write := true;
      entry_out := true;
    endif;
  endif;

  -- READER (buffer port after the fill)
  out_take := out_valid & unpack_ready;
  merge_take := false;
  if out_take & out_last then
    -- the merge needs the block's events before it takes the last word
    out_take := event_count > 0 & !merged_valid;
    merge_take := out_take;
  endif;
  reader_start := false;
  reader_read := false;
  reader_done := false;
  -- A record goes out only after the decoder has its map, so the store
  -- never drops a map that the decoder still needs.
  if !reading & decoder_taken > 0 & (!out_valid | out_take) then
    reader_start := true;
  elsif reading & (!out_valid | out_take) then
    reader_addr := read_entry.start + read_index;
    reader_buffer := in_buffer_of(read_entry.block / GBLOCKS, reader_addr);
    if landed(read_entry.block / GBLOCKS, reader_addr)
       & !(fill_write & beat_buffer = reader_buffer) then
      reader_read := true;
      reader_done := read_index + 1 = read_entry.length;
    endif;
  endif;

  -- READ-AHEAD (directory port after the walker, buffer port after the reader)
  store_room := store_count + (map_pending ? 1 : 0) < STORE + (reader_start ? 1 : 0);
  ahead_read := false;
  if ahead_valid & store_room then
    ahead_buffer := in_buffer_of(ahead_entry.block / GBLOCKS, ahead_entry.start);
    ahead_read := !(fill_write & beat_buffer = ahead_buffer)
                  & !(reader_read & reader_buffer = ahead_buffer);
  endif;
  dir_read := dir_count > 0 & !dir_write & !dir_pending & (!ahead_valid | ahead_read);

  -- DECODER
  decoder_start := decoder_begin & !decoding & decoder_taken < store_count;
  decoder_commit := decoding & decoder_end & event_count < 2;

  -- PACKER AND WRITER
  pack_start := !packing & merged_valid;
  pack_take := false;
  need_overflow := false;
  if packing & pack_offer & writer = W_RUN then
    -- field words first, then the map word at the record start
    if pack_index + 1 < new_length(pattern, pack_block) then
      word_addr := write_cursor + pack_index + 1;
    else
      word_addr := write_cursor;
    endif;
    if word_addr >= PAGE then
      if isundefined(overflow_out) then
        need_overflow := true;
        pack_take := !out_busy[0] | !out_busy[1];
      else
        pack_take := true;
      endif;
    else
      pack_take := !isundefined(home_out) | !out_busy[0] | !out_busy[1];
    endif;
  endif;

  -- APPLY: PAGE-IN
  if issue then
    if folded(issued) then
      overflow_in[cmd_group(issued)] := home_in[cmd_group(issued)];
    elsif !cmd_is_header(issued) then
      if in_busy[0] then b := 1; else b := 0; endif;
      in_busy[b] := true;
      undefine in_word[b];
      if cmd_is_overflow(issued) then overflow_in[cmd_group(issued)] := b;
      else home_in[cmd_group(issued)] := b; endif;
    endif;
    issued := next_cmd(issued);
  endif;

  if take_beat then
    if cmd_is_header(delivering) then
      header_seen[beat_group] := true;
    else
      assert isundefined(in_word[beat_buffer][beat % PAGE].block) "fill overwrites a word not yet used";
      in_word[beat_buffer][beat % PAGE] := tag_at(false, beat_group, beat);
    endif;
    if beat + 1 >= cmd_end(delivering) then
      delivering := next_cmd(delivering);
      beat := cmd_first(delivering);
    else
      beat := beat + 1;
    endif;
  endif;

  -- APPLY: WALKER
  if entry_out then
    e := capture_entry;
    if snoop then
      -- the map goes to the store as it lands, so its buffer word is used
      b := in_buffer_of(e.block / GBLOCKS, e.start);
      assert in_word[b][e.start % PAGE].block = e.block & in_word[b][e.start % PAGE].index = 0 "snooped map is not the record's map";
      undefine in_word[b][e.start % PAGE];
      store[store_count] := e;
      store_count := store_count + 1;
    else
      directory[dir_count] := e;
      dir_count := dir_count + 1;
    endif;
    capture := C_IDLE;
    undefine capture_entry;
  elsif capture = C_LENGTH then
    capture := C_HOLD;
  elsif capture = C_SUM then
    capture := C_LENGTH;
  endif;
  if capture_now then
    assert capture = C_IDLE "map captured while the walker is busy";
    capture_entry.block := walk_group * GBLOCKS + walk_block;
    capture_entry.start := next_map;
    capture_entry.length := length_of(walk_group * GBLOCKS + walk_block);
    t := tag_at(false, walk_group, next_map);
    assert t.block = capture_entry.block & t.index = 0 "walker captured a word that is not a map";
    capture := C_SUM;
    next_map := next_map + capture_entry.length;
    walked := walked + 1;
    if walk_block + 1 = GBLOCKS then
      walk_block := 0;
      next_map := 1;
      if walk_group + 1 < NGROUP then walk_group := walk_group + 1; endif;
    else
      walk_block := walk_block + 1;
    endif;
  endif;

  -- APPLY: READ-AHEAD
  if map_pending then
    store[store_count] := map_entry;
    store_count := store_count + 1;
    map_pending := false;
    undefine map_entry;
  endif;
  if ahead_read then
    e := ahead_entry;
    b := in_buffer_of(e.block / GBLOCKS, e.start);
    assert in_word[b][e.start % PAGE].block = e.block & in_word[b][e.start % PAGE].index = 0 "read-ahead read a word that is not the map";
    undefine in_word[b][e.start % PAGE];
    map_pending := true;
    map_entry := e;
  endif;
  if dir_pending then
    ahead_entry := dir_out;
    ahead_valid := true;
    dir_pending := false;
    undefine dir_out;
  elsif ahead_read then
    ahead_valid := false;
    undefine ahead_entry;
  endif;
  if dir_read then
    dir_out := directory[0];
    if dir_count > 1 then directory[0] := directory[1]; endif;
    dir_count := dir_count - 1;
    undefine directory[dir_count];
    dir_pending := true;
  endif;

  -- APPLY: DECODER
  if decoder_commit then
    events[event_count] := decode_block;
    event_count := event_count + 1;
    decoding := false;
    undefine decode_block;
  endif;
  if decoder_start then
    assert store[decoder_taken].block = next_decode "decoder map out of order";
    decoding := true;
    decode_block := store[decoder_taken].block;
    decoder_taken := decoder_taken + 1;
    next_decode := next_decode + 1;
  endif;

  -- APPLY: READER AND MERGE
  if out_take then
    if merge_take then
      assert events[0] = out_tag.block "record met the events of another block";
      merged_valid := true;
      merged_block := out_tag.block;
    endif;
    out_valid := false;
    undefine out_tag;
    out_last := false;
  endif;
  if reader_start then
    -- the map word comes from the store, the other words from the buffer
    read_entry := store[0];
    out_valid := true;
    out_tag.block := store[0].block;
    out_tag.index := 0;
    out_last := store[0].length = 1;
    reading := store[0].length > 1;
    read_index := 1;
    for i: store_idx_t do
      if i + 1 < store_count then store[i] := store[i + 1]; endif;
    endfor;
    store_count := store_count - 1;
    undefine store[store_count];
    decoder_taken := decoder_taken - 1;
    if !reading then
      if read_entry.block % GBLOCKS = GBLOCKS - 1 then
        b := home_in[read_entry.block / GBLOCKS];
        assert forall w: word_t do isundefined(in_word[b][w].block) endforall "buffer freed with words unread";
        in_busy[b] := false;
        if !isundefined(overflow_in[read_entry.block / GBLOCKS]) then
          b := overflow_in[read_entry.block / GBLOCKS];
          assert forall w: word_t do isundefined(in_word[b][w].block) endforall "buffer freed with words unread";
          in_busy[b] := false;
        endif;
      endif;
      undefine read_entry;
      read_index := 0;
    endif;
  elsif reader_read then
    t := in_word[reader_buffer][reader_addr % PAGE];
    assert t.block = read_entry.block & t.index = read_index "reader read a word of another record";
    undefine in_word[reader_buffer][reader_addr % PAGE];
    out_valid := true;
    out_tag := t;
    out_last := reader_done;
    read_index := read_index + 1;
    if reader_done then
      if read_entry.block % GBLOCKS = GBLOCKS - 1 then
        b := home_in[read_entry.block / GBLOCKS];
        assert forall w: word_t do isundefined(in_word[b][w].block) endforall "buffer freed with words unread";
        in_busy[b] := false;
        if !isundefined(overflow_in[read_entry.block / GBLOCKS]) then
          b := overflow_in[read_entry.block / GBLOCKS];
          assert forall w: word_t do isundefined(in_word[b][w].block) endforall "buffer freed with words unread";
          in_busy[b] := false;
        endif;
      endif;
      reading := false;
      undefine read_entry;
      read_index := 0;
    endif;
  endif;

  -- APPLY: PACKER
  if pack_take then
    if word_addr >= PAGE then
      if need_overflow then
        if out_busy[0] then overflow_out := 1; else overflow_out := 0; endif;
        out_busy[overflow_out] := true;
        undefine out_word[overflow_out];
      endif;
      word_buffer := overflow_out;
    else
      if isundefined(home_out) then
        if out_busy[0] then home_out := 1; else home_out := 0; endif;
        out_busy[home_out] := true;
        undefine out_word[home_out];
      endif;
      word_buffer := home_out;
    endif;
    assert isundefined(out_word[word_buffer][word_addr % PAGE].block) "writer overwrites a word";
    out_word[word_buffer][word_addr % PAGE] := tag_at(true, write_group, word_addr);
    if pack_index + 1 = new_length(pattern, pack_block) then
      packing := false;
      write_cursor := write_cursor + new_length(pattern, pack_block);
      write_block := write_block + 1;
      if write_block = GBLOCKS then
        writer := W_HEADER;
      endif;
    else
      pack_index := pack_index + 1;
    endif;
  endif;
  if pack_start then
    -- the merge frees the block's event buffer as the packer takes the block
    if event_count > 1 then events[0] := events[1]; endif;
    event_count := event_count - 1;
    undefine events[event_count];
    packing := true;
    pack_block := merged_block;
    pack_index := 0;
    merged_valid := false;
    undefine merged_block;
  endif;

  -- APPLY: HEADER AND PAGE-OUT
  -- The header is written once the page-out unit is free, then the writer
  -- goes on with the next group in the other buffer. The overflow page goes
  -- out before the home page, so its buffer is free first.
  if writer = W_HEADER & !pack_take & !draining then
    draining := true;
    drain_group := write_group;
    drain_home := home_out;
    if !isundefined(overflow_out) then
      drain_overflow := overflow_out;
      drain_addr := PAGE;
    else
      drain_addr := 1;
    endif;
    undefine home_out;
    undefine overflow_out;
    write_block := 0;
    write_cursor := 1;
    if write_group + 1 < NGROUP then
      write_group := write_group + 1;
      writer := W_RUN;
    else
      writer := W_DONE;
    endif;
  elsif draining & drain_ready then
    if drain_addr < PAGE then word_buffer := drain_home; else word_buffer := drain_overflow; endif;
    t := tag_at(true, drain_group, drain_addr);
    assert out_word[word_buffer][drain_addr % PAGE] = t "page-out word differs from the packed record";
    undefine out_word[word_buffer][drain_addr % PAGE];
    if drain_addr + 1 = PAGE | drain_addr + 1 = used_of(true, drain_group) then
      out_busy[word_buffer] := false;
      undefine out_word[word_buffer];
    endif;
    if drain_addr < PAGE & (drain_addr + 1 = PAGE | drain_addr + 1 = used_of(true, drain_group)) then
      written := written + 1;
      draining := false;
      undefine drain_group;
      undefine drain_home;
      undefine drain_overflow;
      drain_addr := 0;
    elsif drain_addr + 1 = used_of(true, drain_group) then
      drain_addr := 1;
    else
      drain_addr := drain_addr + 1;
    endif;
  endif;
end;
endruleset;

rule "scan ended"
  written = NGROUP & !out_busy[0] & !out_busy[1]
==>
begin
end;

-- PROPERTIES

invariant "store and directory within their size"
  store_count <= STORE & dir_count <= DIRECTORY;

invariant "decoder stays within the store"
  decoder_taken <= store_count;

liveness "the scan ends"
  written = NGROUP & !out_busy[0] & !out_busy[1];
