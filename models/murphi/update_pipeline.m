const
  PORTS: 2;
  CLASSES: 2;
  QUEUES: 4;
  BANKS: 2;
  BANK_CELLS: 2;
  CELLS: 3;
  WRITE_DEPTH: 2;
  LOSSY_CLASS: 0;
  LONG_FRAME_PORT: 0;
  GUARANTEE: 1;
  PORT_QUOTA: 2;
  POOL_LIMIT: 1;
  LIMIT: 2;

type
  port_t: 0..PORTS-1;
  class_t: 0..CLASSES-1;
  queue_t: 0..QUEUES-1;
  bank_t: 0..BANKS-1;
  cell_t: 0..CELLS-1;
  position_t: 0..CELLS-1;
  depth_t: 0..WRITE_DEPTH;
  count_t: -CELLS..CELLS+1;
  length_t: 0..CELLS;

  event_kind_t: enum { ENQUEUE, DEQUEUE };

  -- queue state, the tail entry stays in flops
  queue_state_t: record
    empty: boolean;
    head: cell_t;
    tail: cell_t;
  end;

  -- link memory
  link_entry_t: record
    valid: boolean;
    next: cell_t;
  end;

  link_write_t: record
    address: cell_t;
    next: cell_t;
  end;

  write_buffer_t: record
    count: depth_t;
    entries: array [0..WRITE_DEPTH-1] of link_write_t;
  end;

  -- pipeline register contents
  event_t: record
    valid: boolean;
    kind: event_kind_t;
    port: port_t;
    class: class_t;
    cell: cell_t;
    first: boolean;
    last: boolean;
    admitted: boolean;
    commit: boolean;
    class_count: count_t;
    port_count: count_t;
    pool_count: count_t;
    queue: queue_state_t;
    link: link_entry_t;
  end;

  -- open frame chain of a port, at most one cell before the last arrives
  chain_t: record
    open: boolean;
    class: class_t;
    cell: cell_t;
  end;

  packer_t: record
    open: boolean;
    class: class_t;
  end;

  shadow_t: record
    count: length_t;
    cells: array [position_t] of cell_t;
  end;

var
  class_count: array [port_t] of array [class_t] of count_t;
  port_count: array [port_t] of count_t;
  pool_count: count_t;
  frame_admitted: array [port_t] of boolean;
  free_cell: array [cell_t] of boolean;
  read_stage: event_t;
  loop_stage: event_t;
  queue_state: array [queue_t] of queue_state_t;
  chain: array [port_t] of chain_t;
  link_memory: array [cell_t] of link_entry_t;
  write_buffer: array [bank_t] of write_buffer_t;
  packer: array [port_t] of packer_t;
  shadow: array [queue_t] of shadow_t;
  stopped: boolean;

function bank_of(cell: cell_t): bank_t;
begin
  return cell / BANK_CELLS;
end;

function queue_of(p: port_t; c: class_t): queue_t;
begin
  return p * CLASSES + c;
end;

procedure clear_event(var e: event_t);
begin
  undefine e;
  e.valid := false;
end;

-- dequeues already in the pipeline
function in_flight(q: queue_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if read_stage.valid then
    if read_stage.kind = DEQUEUE & queue_of(read_stage.port, read_stage.class) = q then n := n + 1; endif;
  endif;
  if loop_stage.valid then
    if loop_stage.kind = DEQUEUE & queue_of(loop_stage.port, loop_stage.class) = q then n := n + 1; endif;
  endif;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return !read_stage.valid & !loop_stage.valid;
end;

function owners(cell: cell_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if free_cell[cell] then n := n + 1; endif;
  if read_stage.valid then
    if read_stage.kind = ENQUEUE & read_stage.cell = cell then n := n + 1; endif;
  endif;
  if loop_stage.valid then
    if loop_stage.kind = ENQUEUE & loop_stage.cell = cell then n := n + 1; endif;
  endif;
  for p: port_t do
    if chain[p].open then
      if chain[p].cell = cell then n := n + 1; endif;
    endif;
  endfor;
  for q: queue_t do
    for i: position_t do
      if i < shadow[q].count then
        if shadow[q].cells[i] = cell then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- admitted cells, whether in a queue or in an open chain
function held(p: port_t; c: class_t): length_t;
var n: length_t;
begin
  n := shadow[queue_of(p, c)].count;
  if chain[p].open then
    if chain[p].class = c then n := n + 1; endif;
  endif;
  return n;
end;

procedure push_write(address: cell_t; next: cell_t);
var b: bank_t;
begin
  b := bank_of(address);
  if write_buffer[b].count = WRITE_DEPTH then
    error "link write buffer overflow";
  endif;
  write_buffer[b].entries[write_buffer[b].count].address := address;
  write_buffer[b].entries[write_buffer[b].count].next := next;
  write_buffer[b].count := write_buffer[b].count + 1;
end;

-- commit stage, queue and chain state written from what the loop stage read
procedure commit(e: event_t);
var q: queue_t;
var h: cell_t;
var first_cell: cell_t;
var last_cell: cell_t;
begin
  q := queue_of(e.port, e.class);

  if e.kind = ENQUEUE then
    if e.admitted then
      last_cell := e.cell;
      if chain[e.port].open then
        push_write(chain[e.port].cell, e.cell);
        first_cell := chain[e.port].cell;
      else
        first_cell := e.cell;
      endif;
    else
      free_cell[e.cell] := true;
      if e.commit then
        -- close the open chain, its held tail entry is marked end and error
        last_cell := chain[e.port].cell;
        first_cell := chain[e.port].cell;
      endif;
    endif;

    if e.commit then
      -- the old tail entry leaves the flops now that its successor is known
      if e.queue.empty then
        queue_state[q].empty := false;
        queue_state[q].head := first_cell;
      else
        queue_state[q] := e.queue;
        push_write(e.queue.tail, first_cell);
      endif;
      queue_state[q].tail := last_cell;

      if chain[e.port].open then
        shadow[q].cells[shadow[q].count] := chain[e.port].cell;
        shadow[q].count := shadow[q].count + 1;
      endif;
      if e.admitted then
        shadow[q].cells[shadow[q].count] := e.cell;
        shadow[q].count := shadow[q].count + 1;
      endif;
      undefine chain[e.port];
      chain[e.port].open := false;
    elsif e.admitted then
      chain[e.port].open := true;
      chain[e.port].class := e.class;
      chain[e.port].cell := e.cell;
    endif;

  else
    if e.queue.empty then
      error "dequeue from an empty queue";
    endif;
    h := e.queue.head;
    if shadow[q].count = 0 then
      error "queue state and contents disagree";
    endif;
    if shadow[q].cells[0] != h then
      error "cell leaves out of commit order";
    endif;

    if h = e.queue.tail then
      if shadow[q].count > 1 then
        error "queue emptied while a committed frame waits";
      endif;
      undefine queue_state[q];
      queue_state[q].empty := true;
    else
      if !e.link.valid then
        error "stale link entry read";
      endif;
      if e.link.next != shadow[q].cells[1] then
        error "link entry names the wrong successor";
      endif;
      queue_state[q] := e.queue;
      queue_state[q].head := e.link.next;
    endif;

    for i: position_t do
      if i + 1 < shadow[q].count then
        shadow[q].cells[i] := shadow[q].cells[i + 1];
      endif;
    endfor;
    undefine shadow[q].cells[shadow[q].count - 1];
    shadow[q].count := shadow[q].count - 1;

    -- the cell is read and freed, its entry goes back to the free list
    link_memory[h].valid := false;
    undefine link_memory[h].next;
    free_cell[h] := true;
  endif;
end;

-- admission loop
function loop_step(e: event_t; previous: event_t): event_t;
var r: event_t;
var cc: count_t;
var pc: count_t;
var oc: count_t;
var lossy: boolean;
var delta: count_t;
begin
  r := e;
  lossy := (e.class = LOSSY_CLASS);
  cc := e.class_count;
  pc := e.port_count;
  oc := e.pool_count;

  -- same-counter bypass from the previous cycle
  if previous.valid then
    if previous.port = e.port then
      pc := previous.port_count;
      if previous.class = e.class then
        cc := previous.class_count;
      endif;
    endif;
    if previous.class = LOSSY_CLASS & lossy then
      oc := previous.pool_count;
    endif;
  endif;

  r.commit := false;
  if e.kind = DEQUEUE then
    r.admitted := true;
    delta := -1;
  else
    if e.first then
      if lossy then
        r.admitted := cc < GUARANTEE | (pc < PORT_QUOTA & oc < POOL_LIMIT);
      else
        r.admitted := cc < LIMIT;
      endif;
    elsif lossy then
      r.admitted := frame_admitted[e.port];
    else
      r.admitted := frame_admitted[e.port] & cc < LIMIT;
    endif;

    -- a refusal with an open chain closes it
    r.commit := (r.admitted & e.last) | (!r.admitted & !e.first & frame_admitted[e.port]);
    delta := 1;
  endif;

  if r.admitted then
    r.class_count := cc + delta;
    r.port_count := pc + delta;
    if lossy then
      r.pool_count := oc + delta;
    else
      r.pool_count := oc;
    endif;
  else
    r.class_count := cc;
    r.port_count := pc;
    r.pool_count := oc;
  endif;
  return r;
end;

-- newest value of a link entry, pending writes included
function link_read(address: cell_t): link_entry_t;
var r: link_entry_t;
var b: bank_t;
begin
  r := link_memory[address];
  b := bank_of(address);
  for i: 0..WRITE_DEPTH-1 do
    if i < write_buffer[b].count then
      if write_buffer[b].entries[i].address = address then
        r.valid := true;
        r.next := write_buffer[b].entries[i].next;
      endif;
    endif;
  endfor;
  return r;
end;

procedure clock(enqueue_valid: boolean; enqueue_port: port_t; enqueue_class: class_t; enqueue_cell: cell_t;
                enqueue_last: boolean; dequeue_valid: boolean; dequeue_queue: queue_t);
var read_bank: array [bank_t] of boolean;
var result: event_t;
var next_read: event_t;
var pending: array [bank_t] of depth_t;
var q: queue_t;
begin
  for b: bank_t do
    read_bank[b] := false;
    pending[b] := write_buffer[b].count;
  endfor;

  -- event selection, enqueues first
  clear_event(next_read);
  if enqueue_valid then
    next_read.valid := true;
    next_read.kind := ENQUEUE;
    next_read.port := enqueue_port;
    next_read.cell := enqueue_cell;
    next_read.first := !packer[enqueue_port].open;
    next_read.last := enqueue_last;
    if packer[enqueue_port].open then
      next_read.class := packer[enqueue_port].class;
    else
      next_read.class := enqueue_class;
    endif;
    free_cell[enqueue_cell] := false;
    if enqueue_last then
      undefine packer[enqueue_port];
      packer[enqueue_port].open := false;
    else
      packer[enqueue_port].open := true;
      packer[enqueue_port].class := enqueue_class;
    endif;
  elsif dequeue_valid then
    next_read.valid := true;
    next_read.kind := DEQUEUE;
    next_read.port := dequeue_queue / CLASSES;
    next_read.class := dequeue_queue % CLASSES;
  endif;

  -- counter and threshold reads registered, before this cycle's writeback
  if next_read.valid then
    next_read.class_count := class_count[next_read.port][next_read.class];
    next_read.port_count := port_count[next_read.port];
    next_read.pool_count := pool_count;
  endif;

  -- commit stage
  if loop_stage.valid then
    commit(loop_stage);
  endif;

  -- loop stage, with queue state bypassed from the commit above
  if read_stage.valid then
    result := loop_step(read_stage, loop_stage);
    class_count[result.port][result.class] := result.class_count;
    port_count[result.port] := result.port_count;
    if result.class = LOSSY_CLASS then
      pool_count := result.pool_count;
    endif;
    if result.kind = ENQUEUE then
      if !result.last then
        frame_admitted[result.port] := result.admitted;
      endif;
    endif;

    q := queue_of(result.port, result.class);
    if result.kind = DEQUEUE | result.commit then
      result.queue := queue_state[q];
    endif;

    -- head entry read, one cycle before the commit stage uses it
    if result.kind = DEQUEUE then
      if !result.queue.empty then
        if result.queue.head != result.queue.tail then
          read_bank[bank_of(result.queue.head)] := true;
          result.link := link_read(result.queue.head);
        endif;
      endif;
    endif;
  else
    clear_event(result);
  endif;

  -- a pending write takes its bank from the next cycle on, when no head read does
  for b: bank_t do
    if !read_bank[b] & pending[b] > 0 then
      link_memory[write_buffer[b].entries[0].address].valid := true;
      link_memory[write_buffer[b].entries[0].address].next := write_buffer[b].entries[0].next;
      if write_buffer[b].count > 1 then
        write_buffer[b].entries[0] := write_buffer[b].entries[1];
      endif;
      undefine write_buffer[b].entries[write_buffer[b].count - 1];
      write_buffer[b].count := write_buffer[b].count - 1;
    endif;
  endfor;

  loop_stage := result;
  read_stage := next_read;
end;

startstate "reset"
begin
  for p: port_t do
    for c: class_t do
      class_count[p][c] := 0;
    endfor;
    port_count[p] := 0;
    frame_admitted[p] := false;
    undefine chain[p];
    chain[p].open := false;
    undefine packer[p];
    packer[p].open := false;
  endfor;
  pool_count := 0;
  for cell: cell_t do
    free_cell[cell] := true;
    link_memory[cell].valid := false;
    undefine link_memory[cell].next;
  endfor;
  clear_event(read_stage);
  clear_event(loop_stage);
  for q: queue_t do
    undefine queue_state[q];
    queue_state[q].empty := true;
    undefine shadow[q];
    shadow[q].count := 0;
  endfor;
  for b: bank_t do
    undefine write_buffer[b];
    write_buffer[b].count := 0;
  endfor;
  stopped := false;
end;

-- one core cycle per rule, a frame is never cut off by the stop
ruleset p: port_t; c: class_t; cell: cell_t; last: boolean do
  rule "cycle with enqueue"
    (!stopped | packer[p].open) & free_cell[cell] & (last | (p = LONG_FRAME_PORT & !packer[p].open))
  ==>
    clock(true, p, c, cell, last, false, 0);
  endrule;
endruleset;

ruleset p: port_t; c: class_t; cell: cell_t; last: boolean; q: queue_t do
  rule "cycle with enqueue and dequeue request"
    (!stopped | packer[p].open) & free_cell[cell] & (last | (p = LONG_FRAME_PORT & !packer[p].open))
    & shadow[q].count > in_flight(q)
  ==>
    clock(true, p, c, cell, last, true, q);
  endrule;
endruleset;

ruleset q: queue_t do
  rule "cycle with dequeue request"
    shadow[q].count > in_flight(q)
  ==>
    clock(false, 0, 0, 0, false, true, q);
  endrule;
endruleset;

rule "idle cycle"
  true
==>
  clock(false, 0, 0, 0, false, false, 0);
endrule;

-- inputs stop and must drain
rule "stop inputs"
  !stopped
==>
  stopped := true;
endrule;

rule "drained, inputs resume"
  stopped & pipeline_empty() & forall cell: cell_t do free_cell[cell] endforall
  & forall b: bank_t do write_buffer[b].count = 0 endforall
==>
  stopped := false;
endrule;

invariant "each cell has exactly one owner"
  forall cell: cell_t do owners(cell) = 1 endforall;

invariant "counts never negative"
  pool_count >= 0 & forall p: port_t do port_count[p] >= 0 & forall c: class_t do class_count[p][c] >= 0 endforall endforall;

invariant "settled counts match the cells held"
  pipeline_empty() ->
  (forall p: port_t do
     port_count[p] = held(p, 0) + held(p, 1)
     & forall c: class_t do class_count[p][c] = held(p, c) endforall
   endforall
   & pool_count = held(0, LOSSY_CLASS) + held(1, LOSSY_CLASS));

invariant "drained counts are zero"
  (stopped & pipeline_empty() & forall cell: cell_t do free_cell[cell] endforall) ->
  (pool_count = 0 & forall p: port_t do port_count[p] = 0 & forall c: class_t do class_count[p][c] = 0 endforall endforall);
