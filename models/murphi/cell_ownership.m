const
  PORTS: 2;
  CLASSES: 2;
  CELLS: 2;
  FRAME_CELLS: 2;
  LOSSY_CLASS: 0;

type
  port_t: 0..PORTS-1;
  class_t: 0..CLASSES-1;
  cell_t: scalarset(CELLS);
  position_t: 0..CELLS-1;
  frame_t: 0..1;
  index_t: 0..FRAME_CELLS-1;
  chain_len_t: 0..FRAME_CELLS;
  queue_len_t: 0..CELLS;
  frames_t: 0..CELLS;

  tag_t: record
    port: port_t;
    frame: frame_t;
    index: index_t;
    last: boolean;
  end;

  -- packer
  packer_mode_t: enum { PACK_IDLE, PACK_ALLOC, PACK_WRITTEN, PACK_GAP, PACK_ABORT };
  packer_t: record
    mode: packer_mode_t;
    class: class_t;
    frame: frame_t;
    index: index_t;
    cell: cell_t;
    last: boolean;
    refused: boolean;
  end;

  -- channels
  enqueue_kind_t: enum { ENQ_CELL, ENQ_ABORT };
  enqueue_t: record
    full: boolean;
    kind: enqueue_kind_t;
    cell: cell_t;
    class: class_t;
    first: boolean;
    last: boolean;
    frame: frame_t;
  end;

  queue_op_kind_t: enum { CHAIN, COMMIT, CLOSE };
  queue_op_t: record
    full: boolean;
    kind: queue_op_kind_t;
    cell: cell_t;
    class: class_t;
    frame: frame_t;
  end;

  cell_message_t: record
    full: boolean;
    cell: cell_t;
  end;

  refused_t: record
    full: boolean;
    frame: frame_t;
  end;

  dequeue_t: record
    full: boolean;
    cell: cell_t;
    is_end: boolean;
    failed: boolean;
  end;

  -- admission
  admit_mode_t: enum { ADM_IDLE, ADM_ACCEPT, ADM_REFUSE };
  admit_t: record
    mode: admit_mode_t;
    class: class_t;
    frame: frame_t;
  end;

  -- queues
  chain_t: record
    count: chain_len_t;
    class: class_t;
    cells: array [index_t] of cell_t;
  end;

  entry_t: record
    cell: cell_t;
    is_end: boolean;
    failed: boolean;
  end;

  class_queue_t: record
    count: queue_len_t;
    entries: array [position_t] of entry_t;
  end;

  commit_record_t: record
    port: port_t;
    frame: frame_t;
    failed: boolean;
  end;

  commit_log_t: record
    count: frames_t;
    frames: array [position_t] of commit_record_t;
  end;

  -- egress
  egress_mode_t: enum { EG_IDLE, EG_WAIT, EG_FRAME };
  egress_t: record
    mode: egress_mode_t;
    class: class_t;
    index: index_t;
  end;

var
  free_cell: array [cell_t] of boolean;
  data: array [cell_t] of tag_t;
  packer: array [port_t] of packer_t;
  frame_number: array [port_t] of frame_t;
  enqueue: array [port_t] of enqueue_t;
  queue_op: array [port_t] of queue_op_t;
  refuse: array [port_t] of cell_message_t;
  refused: array [port_t] of refused_t;
  admit: array [port_t] of admit_t;
  chain: array [port_t] of chain_t;
  class_queue: array [class_t] of class_queue_t;
  commit_log: array [class_t] of commit_log_t;
  dequeued: dequeue_t;
  egress: egress_t;
  free_message: cell_message_t;
  stopped: boolean;

-- helpers
procedure return_cell(cell: cell_t);
begin
  if free_cell[cell] then
    error "cell freed twice";
  endif;
  free_cell[cell] := true;
  undefine data[cell];
end;

procedure clear_queue_op(p: port_t);
begin
  undefine queue_op[p];
  queue_op[p].full := false;
end;

procedure clear_enqueue(p: port_t);
begin
  undefine enqueue[p];
  enqueue[p].full := false;
end;

procedure clear_refuse(p: port_t);
begin
  undefine refuse[p];
  refuse[p].full := false;
end;

procedure clear_refused(p: port_t);
begin
  undefine refused[p];
  refused[p].full := false;
end;

procedure packer_idle(p: port_t);
begin
  undefine packer[p];
  packer[p].mode := PACK_IDLE;
end;

procedure admit_idle(p: port_t; mode: admit_mode_t);
begin
  undefine admit[p];
  admit[p].mode := mode;
end;

procedure log_commit(c: class_t; p: port_t; f: frame_t; e: boolean);
begin
  if commit_log[c].count = CELLS then
    error "commit log overflow";
  endif;
  commit_log[c].frames[commit_log[c].count].port := p;
  commit_log[c].frames[commit_log[c].count].frame := f;
  commit_log[c].frames[commit_log[c].count].failed := e;
  commit_log[c].count := commit_log[c].count + 1;
end;

-- move the open chain to its class queue
procedure commit_chain(p: port_t; c: class_t; e: boolean; f: frame_t);
var n: queue_len_t;
begin
  if chain[p].count = 0 then
    error "commit of an empty chain";
  endif;
  if chain[p].class != c then
    error "chain committed to another class";
  endif;
  for i: index_t do
    if i < chain[p].count then
      if class_queue[c].count = CELLS then
        error "class queue overflow";
      endif;
      n := class_queue[c].count;
      class_queue[c].entries[n].cell := chain[p].cells[i];
      class_queue[c].entries[n].is_end := (i = chain[p].count - 1);
      class_queue[c].entries[n].failed := e & (i = chain[p].count - 1);
      class_queue[c].count := n + 1;
    endif;
  endfor;
  undefine chain[p];
  chain[p].count := 0;
  log_commit(c, p, f, e);
end;

procedure append_chain(p: port_t; c: class_t; cell: cell_t);
begin
  if chain[p].count = FRAME_CELLS then
    error "chain longer than a frame";
  endif;
  if chain[p].count = 0 then
    chain[p].class := c;
  elsif chain[p].class != c then
    error "cell chained to a frame of another class";
  endif;
  chain[p].cells[chain[p].count] := cell;
  chain[p].count := chain[p].count + 1;
end;

-- checks
function owners(cell: cell_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if free_cell[cell] then n := n + 1; endif;
  for p: port_t do
    if packer[p].mode = PACK_WRITTEN then
      if packer[p].cell = cell then n := n + 1; endif;
    endif;
    if enqueue[p].full then
      if enqueue[p].kind = ENQ_CELL then
        if enqueue[p].cell = cell then n := n + 1; endif;
      endif;
    endif;
    if queue_op[p].full then
      if queue_op[p].kind != CLOSE then
        if queue_op[p].cell = cell then n := n + 1; endif;
      endif;
    endif;
    if refuse[p].full then
      if refuse[p].cell = cell then n := n + 1; endif;
    endif;
    for i: index_t do
      if i < chain[p].count then
        if chain[p].cells[i] = cell then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for c: class_t do
    for i: position_t do
      if i < class_queue[c].count then
        if class_queue[c].entries[i].cell = cell then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  if dequeued.full then
    if dequeued.cell = cell then n := n + 1; endif;
  endif;
  if free_message.full then
    if free_message.cell = cell then n := n + 1; endif;
  endif;
  return n;
end;

function drained(): boolean;
begin
  for cell: cell_t do
    if !free_cell[cell] then return false; endif;
  endfor;
  for p: port_t do
    if packer[p].mode != PACK_IDLE | enqueue[p].full
       | queue_op[p].full | refuse[p].full | chain[p].count != 0 then
      return false;
    endif;
  endfor;
  for c: class_t do
    if class_queue[c].count != 0 | commit_log[c].count != 0 then
      return false;
    endif;
  endfor;
  return egress.mode = EG_IDLE & !dequeued.full & !free_message.full;
end;

-- reset
startstate "reset"
begin
  undefine data;
  for cell: cell_t do
    free_cell[cell] := true;
  endfor;
  for p: port_t do
    packer_idle(p);
    frame_number[p] := 0;
    clear_enqueue(p);
    clear_queue_op(p);
    clear_refuse(p);
    clear_refused(p);
    admit_idle(p, ADM_IDLE);
    undefine chain[p];
    chain[p].count := 0;
  endfor;
  for c: class_t do
    undefine class_queue[c];
    class_queue[c].count := 0;
    undefine commit_log[c];
    commit_log[c].count := 0;
  endfor;
  undefine dequeued;
  dequeued.full := false;
  undefine egress;
  egress.mode := EG_IDLE;
  undefine free_message;
  free_message.full := false;
  stopped := false;
end;

-- packer
ruleset p: port_t; c: class_t do
  rule "start frame"
    packer[p].mode = PACK_IDLE & !stopped
  ==>
    packer[p].mode := PACK_ALLOC;
    packer[p].class := c;
    packer[p].frame := frame_number[p];
    packer[p].index := 0;
    packer[p].refused := false;
  endrule;
endruleset;

ruleset p: port_t do
  rule "packer takes refusal"
    refused[p].full
  ==>
    if packer[p].mode != PACK_IDLE then
      if packer[p].frame = refused[p].frame then
        packer[p].refused := true;
      endif;
    endif;
    clear_refused(p);
  endrule;

  rule "packer ends refused frame"
    packer[p].mode = PACK_GAP & packer[p].refused
  ==>
    packer_idle(p);
  endrule;

  rule "packer asks for next cell"
    packer[p].mode = PACK_GAP & !packer[p].refused
  ==>
    packer[p].mode := PACK_ALLOC;
  endrule;

  rule "lane abort"
    packer[p].mode = PACK_GAP & !packer[p].refused
  ==>
    packer[p].mode := PACK_ABORT;
  endrule;

  rule "packer sends abort"
    packer[p].mode = PACK_ABORT & !enqueue[p].full
  ==>
    enqueue[p].full := true;
    enqueue[p].kind := ENQ_ABORT;
    enqueue[p].frame := packer[p].frame;
    packer_idle(p);
  endrule;

  rule "packer sends enqueue"
    packer[p].mode = PACK_WRITTEN & !enqueue[p].full
  ==>
    enqueue[p].full := true;
    enqueue[p].kind := ENQ_CELL;
    enqueue[p].cell := packer[p].cell;
    enqueue[p].class := packer[p].class;
    enqueue[p].first := (packer[p].index = 0);
    enqueue[p].last := packer[p].last;
    enqueue[p].frame := packer[p].frame;
    -- the frame number moves on only when a first cell leaves, so that a frame dropped for want of a cell cannot take a stale refusal
    if packer[p].index = 0 then
      frame_number[p] := 1 - frame_number[p];
    endif;
    if packer[p].last then
      packer_idle(p);
    else
      packer[p].mode := PACK_GAP;
      packer[p].index := packer[p].index + 1;
      undefine packer[p].cell;
      undefine packer[p].last;
    endif;
  endrule;
endruleset;

-- allocate and write
ruleset p: port_t; cell: cell_t; last: boolean do
  rule "allocate and write cell"
    packer[p].mode = PACK_ALLOC & free_cell[cell] & (last | packer[p].index < FRAME_CELLS - 1)
  ==>
    free_cell[cell] := false;
    packer[p].cell := cell;
    data[cell].port := p;
    data[cell].frame := packer[p].frame;
    data[cell].index := packer[p].index;
    data[cell].last := last;
    packer[p].last := last;
    packer[p].mode := PACK_WRITTEN;
  endrule;
endruleset;

ruleset p: port_t do
  rule "no free cell"
    packer[p].mode = PACK_ALLOC & forall cell: cell_t do !free_cell[cell] endforall
  ==>
    -- out of cells: an open frame ends with error as on a lane abort
    if packer[p].index = 0 then
      packer_idle(p);
    else
      packer[p].mode := PACK_ABORT;
    endif;
  endrule;

endruleset;

-- queues
procedure queue_operation(p: port_t);
begin
  switch queue_op[p].kind
    case CHAIN:
      append_chain(p, queue_op[p].class, queue_op[p].cell);
    case COMMIT:
      append_chain(p, queue_op[p].class, queue_op[p].cell);
      commit_chain(p, queue_op[p].class, false, queue_op[p].frame);
    case CLOSE:
      if chain[p].count = 0 then
        error "close without an open chain";
      endif;
      commit_chain(p, queue_op[p].class, true, queue_op[p].frame);
  endswitch;
  clear_queue_op(p);
end;

-- admission
ruleset p: port_t; accept: boolean do
  rule "admission"
    enqueue[p].full & !refused[p].full
  ==>
    if enqueue[p].kind = ENQ_ABORT then
      if admit[p].mode = ADM_ACCEPT then
        queue_op[p].full := true;
        queue_op[p].kind := CLOSE;
        queue_op[p].class := admit[p].class;
        queue_op[p].frame := admit[p].frame;
        admit_idle(p, ADM_IDLE);
      elsif admit[p].mode = ADM_REFUSE then
        admit_idle(p, ADM_IDLE);
      else
        error "abort outside a frame";
      endif;
      clear_enqueue(p);

    elsif enqueue[p].first then
      if admit[p].mode = ADM_ACCEPT then
        error "first cell inside an admitted frame";
      endif;
      if accept then
        queue_op[p].full := true;
        queue_op[p].cell := enqueue[p].cell;
        queue_op[p].class := enqueue[p].class;
        queue_op[p].frame := enqueue[p].frame;
        if enqueue[p].last then
          queue_op[p].kind := COMMIT;
          admit_idle(p, ADM_IDLE);
        else
          queue_op[p].kind := CHAIN;
          admit[p].mode := ADM_ACCEPT;
          admit[p].class := enqueue[p].class;
          admit[p].frame := enqueue[p].frame;
        endif;
      else
        refuse[p].full := true;
        refuse[p].cell := enqueue[p].cell;
        if !enqueue[p].last then
          refused[p].full := true;
          refused[p].frame := enqueue[p].frame;
        endif;
        admit_idle(p, ADM_REFUSE);
      endif;
      clear_enqueue(p);

    elsif admit[p].mode = ADM_REFUSE then
      refuse[p].full := true;
      refuse[p].cell := enqueue[p].cell;
      clear_enqueue(p);

    elsif admit[p].mode = ADM_ACCEPT then
      if enqueue[p].class != admit[p].class | enqueue[p].frame != admit[p].frame then
        error "cell of another frame in an open chain";
      endif;
      -- lossy frames are decided on the first cell
      if accept | admit[p].class = LOSSY_CLASS then
        queue_op[p].full := true;
        queue_op[p].cell := enqueue[p].cell;
        queue_op[p].class := enqueue[p].class;
        queue_op[p].frame := enqueue[p].frame;
        if enqueue[p].last then
          queue_op[p].kind := COMMIT;
          admit_idle(p, ADM_IDLE);
        else
          queue_op[p].kind := CHAIN;
        endif;
      else
        queue_op[p].full := true;
        queue_op[p].kind := CLOSE;
        queue_op[p].class := admit[p].class;
        queue_op[p].frame := admit[p].frame;
        refuse[p].full := true;
        refuse[p].cell := enqueue[p].cell;
        if !enqueue[p].last then
          refused[p].full := true;
          refused[p].frame := enqueue[p].frame;
        endif;
        admit_idle(p, ADM_REFUSE);
      endif;
      clear_enqueue(p);

    else
      error "cell of a frame without a first cell";
    endif;

    -- queue and free cache take the messages in the same step
    if queue_op[p].full then
      queue_operation(p);
    endif;
    if refuse[p].full then
      return_cell(refuse[p].cell);
      clear_refuse(p);
    endif;
  endrule;
endruleset;

-- dequeue
ruleset c: class_t do
  rule "dequeue"
    !dequeued.full
    & ((egress.mode = EG_IDLE & class_queue[c].count > 0) | (egress.mode = EG_FRAME & egress.class = c))
  ==>
    if class_queue[c].count = 0 then
      error "frame in a queue ends without its end cell";
    endif;
    if egress.mode = EG_IDLE then
      egress.class := c;
      egress.index := 0;
    endif;
    egress.mode := EG_WAIT;
    dequeued.full := true;
    dequeued.cell := class_queue[c].entries[0].cell;
    dequeued.is_end := class_queue[c].entries[0].is_end;
    dequeued.failed := class_queue[c].entries[0].failed;
    for i: position_t do
      if i + 1 < class_queue[c].count then
        class_queue[c].entries[i] := class_queue[c].entries[i + 1];
      endif;
    endfor;
    undefine class_queue[c].entries[class_queue[c].count - 1];
    class_queue[c].count := class_queue[c].count - 1;
  endrule;
endruleset;

-- egress
rule "egress reads cell"
  dequeued.full
==>
  if egress.mode != EG_WAIT then
    error "cell reached egress unasked";
  endif;
  if commit_log[egress.class].count = 0 then
    error "cell left with no committed frame";
  endif;
  if isundefined(data[dequeued.cell].port) then
    error "egress read a cell that was never written";
  endif;
  if data[dequeued.cell].port != commit_log[egress.class].frames[0].port
     | data[dequeued.cell].frame != commit_log[egress.class].frames[0].frame then
    error "frames leave out of commit order or interleaved";
  endif;
  if data[dequeued.cell].index != egress.index then
    error "cells leave out of chain order";
  endif;
  if dequeued.failed != (dequeued.is_end & commit_log[egress.class].frames[0].failed) then
    error "error flag lost or misplaced";
  endif;
  if dequeued.is_end & !dequeued.failed & !data[dequeued.cell].last then
    error "frame ends before its last cell";
  endif;
  if !dequeued.is_end & data[dequeued.cell].last then
    error "frame runs past its last cell";
  endif;
  return_cell(dequeued.cell);
  if dequeued.is_end then
    for i: position_t do
      if i + 1 < commit_log[egress.class].count then
        commit_log[egress.class].frames[i] := commit_log[egress.class].frames[i + 1];
      endif;
    endfor;
    undefine commit_log[egress.class].frames[commit_log[egress.class].count - 1];
    commit_log[egress.class].count := commit_log[egress.class].count - 1;
    undefine egress;
    egress.mode := EG_IDLE;
  else
    egress.mode := EG_FRAME;
    egress.index := egress.index + 1;
  endif;
  undefine dequeued;
  dequeued.full := false;
endrule;

-- inputs stop and must drain
rule "stop inputs"
  !stopped
==>
  stopped := true;
endrule;

rule "drained, inputs resume"
  stopped & drained()
==>
  stopped := false;
endrule;

invariant "each cell has exactly one owner"
  forall cell: cell_t do owners(cell) = 1 endforall;

invariant "written data stays with its cell"
  forall p: port_t do
    (packer[p].mode = PACK_WRITTEN) -> (data[packer[p].cell].port = p & data[packer[p].cell].frame = packer[p].frame)
  endforall;
