-- ============================================================================
-- recovery_messages.m   Messages of sequence recovery and cell lifetime
-- ============================================================================

-- Sizes
const
  PORTS       : 2;
  STREAMS     : 2;
  SEQUENCES   : 2;
  WINDOW      : 2;
  CELLS       : 4;
  DESCRIPTORS : 2;
  FRAME_CELLS : 2;
  HELD        : 1;
  RESET_PORT  : 1;

type
  port_t       : 0..PORTS-1;
  stream_t     : scalarset(STREAMS);
  sequence_t   : 0..SEQUENCES-1;
  delta_t      : 1-SEQUENCES..SEQUENCES-1;
  window_t     : 0..WINDOW-1;
  cell_t       : scalarset(CELLS);
  cell_count_t : 0..CELLS;
  desc_count_t : 0..DESCRIPTORS;
  refs_t       : 0..PORTS;
  index_t      : 0..FRAME_CELLS-1;
  length_t     : 0..FRAME_CELLS;
  held_t       : 0..HELD;
  holders_t    : 0..PORTS*(1+HELD+DESCRIPTORS);

  mask_t         : array[port_t] of boolean;
  holder_table_t : array[cell_t] of holders_t;
  chain_t        : array[index_t] of cell_t;

  history_t : record
    recovered : sequence_t;
    window    : array[window_t] of boolean;
    take_any  : boolean;
  end;

  verdict_t : enum { ACCEPT, DUPLICATE, ROGUE };

  -- what a frame does after a cell is granted
  next_t : enum { MORE, GOOD, BAD };

-- Requests, held until their acknowledge
  request_t : enum {
    REQ_HEADER, REQ_ALLOC, REQ_EOF, REQ_FREE, REQ_LINK, REQ_DROP,
    REQ_READ_NEXT, REQ_DECREMENT
  };

  acknowledge_t : enum {
    ACK_HEADER, ACK_GRANT, ACK_FAIL, ACK_EOF, ACK_FREE, ACK_LINK,
    ACK_NEXT, ACK_DECREMENT
  };

-- Units
  ingress_state_t : enum {
    IN_IDLE, IN_HEADER, IN_ALLOC, IN_EOF, IN_FREE, IN_LINK, IN_DROP
  };

  ingress_t : record
    state    : ingress_state_t;
    stream   : stream_t;
    sequence : sequence_t;
    mask     : mask_t;
    reserved : refs_t;
    count    : length_t;
    chain    : chain_t;
    bad      : boolean;
  end;

  copy_t : record
    length : length_t;
    chain  : chain_t;
  end;

  egress_state_t : enum { OUT_IDLE, OUT_NEXT, OUT_DECREMENT };

  egress_t : record
    state   : egress_state_t;
    held    : held_t;
    copies  : array[0..HELD-1] of copy_t;
    index   : index_t;
    current : cell_t;
    next    : cell_t;
  end;

  queue_t : record
    count   : desc_count_t;
    entries : array[0..DESCRIPTORS-1] of copy_t;
  end;

  reset_state_t : enum { RUN, IN_RESET };

var
  -- port units and their request lines
  ingress     : array[port_t] of ingress_t;
  ingress_req : array[port_t] of request_t;
  egress      : array[port_t] of egress_t;
  egress_req  : array[port_t] of request_t;
  reset_state : array[port_t] of reset_state_t;

  -- seq_recovery
  history     : array[stream_t] of history_t;

  -- buffer_manager
  cell_next   : array[cell_t] of cell_t;
  cell_refs   : array[cell_t] of refs_t;
  free_head   : cell_t;
  free_cells  : cell_count_t;

  -- queue_manager
  queue       : array[port_t] of queue_t;
  desc_list   : desc_count_t;
  desc_free   : desc_count_t;

  -- ghost state of the checks
  accepted    : array[stream_t] of array[sequence_t] of boolean;
  cell_free   : array[cell_t] of boolean;
  cell_owner  : array[cell_t] of cell_t;


-- ============================================================================
-- Functions
-- ============================================================================

function popcount(mask : mask_t) : refs_t;
var n : refs_t;
begin
  n := 0;
  for e : port_t do
    if mask[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Acceptance test of sequence recovery at the model's window
function verdict(h : history_t; s : sequence_t) : verdict_t;
var delta : delta_t;
begin
  if h.take_any then
    return ACCEPT;
  endif;
  delta := s - h.recovered;
  if delta >= WINDOW | delta <= -WINDOW then
    return ROGUE;
  endif;
  if delta <= 0 then
    if h.window[-delta] then
      return DUPLICATE;
    endif;
  endif;
  return ACCEPT;
end;

procedure update_history(var h : history_t; s : sequence_t);
var delta : delta_t;
begin
  if h.take_any then
    h.recovered := s;
    for i : window_t do
      h.window[i] := (i = 0);
    endfor;
    h.take_any := false;
    return;
  endif;
  delta := s - h.recovered;
  if delta > 0 then
    for i := WINDOW-1 to 0 by -1 do
      if i >= delta then
        h.window[i] := h.window[i - delta];
      else
        h.window[i] := false;
      endif;
    endfor;
    h.window[0] := true;
    h.recovered := s;
  else
    h.window[-delta] := true;
  endif;
end;

function in_reset(p : port_t) : boolean;
begin
  return reset_state[p] != RUN;
end;

-- Holders of every cell: the frame that stores it, and each copy that still
-- owes its decrement
procedure count_holders(var by_ingress : holder_table_t; var by_copies : holder_table_t);
begin
  for c : cell_t do
    by_ingress[c] := 0;
    by_copies[c] := 0;
  endfor;
  for p : port_t do
    switch ingress[p].state
    case IN_ALLOC, IN_EOF, IN_FREE, IN_LINK:
      for i : index_t do
        if i < ingress[p].count then
          by_ingress[ingress[p].chain[i]] := by_ingress[ingress[p].chain[i]] + 1;
        endif;
      endfor;
    else
    endswitch;
  endfor;
  for e : port_t do
    for j : 0..DESCRIPTORS-1 do
      if j < queue[e].count then
        for i : index_t do
          if i < queue[e].entries[j].length then
            by_copies[queue[e].entries[j].chain[i]] := by_copies[queue[e].entries[j].chain[i]] + 1;
          endif;
        endfor;
      endif;
    endfor;
    for j : 0..HELD-1 do
      if j < egress[e].held then
        for i : index_t do
          if i < egress[e].copies[j].length & (j > 0 | i >= egress[e].index) then
            by_copies[egress[e].copies[j].chain[i]] := by_copies[egress[e].copies[j].chain[i]] + 1;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

function chain_owned(k : copy_t; from : length_t) : boolean;
begin
  for i : index_t do
    if i >= from & i < k.length then
      if cell_free[k.chain[i]] then
        return false;
      endif;
      if cell_owner[k.chain[i]] != k.chain[0] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Ownership of every cell, checked in one pass
function cells_owned() : boolean;
var by_ingress : holder_table_t;
var by_copies  : holder_table_t;
begin
  count_holders(by_ingress, by_copies);
  for c : cell_t do
    if cell_free[c] then
      assert by_ingress[c] = 0 & by_copies[c] = 0 "a free cell is still held";
    else
      assert by_ingress[c] + by_copies[c] > 0 "an owned cell has no holder";
      assert by_ingress[c] = 0 | by_copies[c] = 0 "a cell is held by a frame and by a copy";
      if by_copies[c] > 0 then
        assert by_copies[c] = cell_refs[c] "reference count differs from the copies that hold the cell";
      endif;
    endif;
  endfor;
  return true;
end;

-- Walk of the free list from its head
function free_list_consistent() : boolean;
var c : cell_t;
var seen : array[cell_t] of boolean;
begin
  for x : cell_t do
    seen[x] := false;
  endfor;
  if free_cells > 0 then
    c := free_head;
    for step := 1 to free_cells do
      if seen[c] | !cell_free[c] then
        return false;
      endif;
      seen[c] := true;
      if step < free_cells then
        c := cell_next[c];
      endif;
    endfor;
  endif;
  for x : cell_t do
    if seen[x] != cell_free[x] then
      return false;
    endif;
  endfor;
  return true;
end;

function descriptors_accounted() : boolean;
var queued   : 0..PORTS*DESCRIPTORS;
var reserved : 0..PORTS*PORTS;
begin
  queued := 0;
  reserved := 0;
  for p : port_t do
    queued := queued + queue[p].count;
    if !isundefined(ingress[p].reserved) then
      reserved := reserved + ingress[p].reserved;
    endif;
  endfor;
  return desc_list + queued = DESCRIPTORS & desc_free + reserved = desc_list;
end;

function copies_read_own_cells() : boolean;
begin
  for e : port_t do
    for j : 0..DESCRIPTORS-1 do
      if j < queue[e].count then
        if !chain_owned(queue[e].entries[j], 0) then
          return false;
        endif;
      endif;
    endfor;
    for j : 0..HELD-1 do
      if j < egress[e].held then
        if j = 0 then
          if !chain_owned(egress[e].copies[0], egress[e].index) then
            return false;
          endif;
        elsif !chain_owned(egress[e].copies[j], 0) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function drained(p : port_t) : boolean;
begin
  return queue[p].count = 0 & egress[p].held = 0;
end;


-- ============================================================================
-- Requests and acknowledges
-- ============================================================================

procedure request(p : port_t; kind : request_t; state : ingress_state_t);
begin
  if !isundefined(ingress_req[p]) then
    error "port_ingress raises a request while another is held";
  endif;
  ingress_req[p] := kind;
  ingress[p].state := state;
end;

procedure ingress_idle(p : port_t);
begin
  ingress[p].state := IN_IDLE;
  undefine ingress[p].stream;
  undefine ingress[p].sequence;
  undefine ingress[p].mask;
  undefine ingress[p].reserved;
  undefine ingress[p].count;
  undefine ingress[p].chain;
  undefine ingress[p].bad;
end;

-- Bad frame: splice its chain if it has one, then return the reservation
procedure ingress_drop(p : port_t);
begin
  if ingress[p].count > 0 then
    request(p, REQ_FREE, IN_FREE);
  else
    request(p, REQ_DROP, IN_DROP);
  endif;
end;

function twin_stored(p : port_t) : boolean;
begin
  for o : port_t do
    if o != p then
      switch ingress[o].state
      case IN_ALLOC, IN_EOF:
        if ingress[o].stream = ingress[p].stream & ingress[o].sequence = ingress[p].sequence then
          return true;
        endif;
      else
      endswitch;
    endif;
  endfor;
  return false;
end;

-- Bad end of a frame whose header was accepted
procedure ingress_bad(p : port_t);
begin
  cover "a stored frame ends bad" ingress[p].count > 0;
  cover "a copy ends bad while its overlapping twin is stored and not yet accepted"
    ingress[p].count > 0 & twin_stored(p)
    & !accepted[ingress[p].stream][ingress[p].sequence];
  cover "a copy ends bad after its overlapping twin was accepted"
    ingress[p].count > 0 & accepted[ingress[p].stream][ingress[p].sequence];
  ingress_drop(p);
end;

-- Next step of a frame after a cell is stored
procedure ingress_next(p : port_t; next : next_t);
begin
  switch next
  case MORE:
    request(p, REQ_ALLOC, IN_ALLOC);
  case GOOD:
    request(p, REQ_EOF, IN_EOF);
  case BAD:
    ingress_bad(p);
  endswitch;
end;

-- Acknowledge to port_ingress, checked against the state that waits for it
function ingress_expects(state : ingress_state_t; kind : acknowledge_t) : boolean;
begin
  switch kind
  case ACK_HEADER:
    return state = IN_HEADER;
  case ACK_GRANT, ACK_FAIL:
    return state = IN_ALLOC;
  case ACK_EOF:
    return state = IN_EOF;
  case ACK_FREE:
    return state = IN_FREE;
  case ACK_LINK:
    return state = IN_LINK | state = IN_DROP;
  else
    return false;
  endswitch;
end;

procedure acknowledge_ingress(p : port_t; kind : acknowledge_t);
begin
  if !ingress_expects(ingress[p].state, kind) then
    error "port_ingress gets an acknowledge that its state does not expect";
  endif;
  if isundefined(ingress_req[p]) then
    error "port_ingress gets an acknowledge without a request";
  endif;
  undefine ingress_req[p];
end;

procedure acknowledge_egress(e : port_t; kind : acknowledge_t);
begin
  if !((kind = ACK_NEXT & egress[e].state = OUT_NEXT)
       | (kind = ACK_DECREMENT & egress[e].state = OUT_DECREMENT)) then
    error "port_egress gets an acknowledge that its state does not expect";
  endif;
  if isundefined(egress_req[e]) then
    error "port_egress gets an acknowledge without a request";
  endif;
  undefine egress_req[e];
end;

procedure egress_request(e : port_t);
begin
  if egress[e].index + 1 < egress[e].copies[0].length then
    egress[e].state := OUT_NEXT;
    egress_req[e] := REQ_READ_NEXT;
  else
    egress[e].state := OUT_DECREMENT;
    egress_req[e] := REQ_DECREMENT;
  endif;
end;

procedure egress_start(e : port_t);
begin
  egress[e].index := 0;
  egress[e].current := egress[e].copies[0].chain[0];
  undefine egress[e].next;
  egress_request(e);
end;

procedure egress_idle(e : port_t);
begin
  egress[e].state := OUT_IDLE;
  undefine egress[e].index;
  undefine egress[e].current;
  undefine egress[e].next;
end;

procedure push_free(c : cell_t);
begin
  if free_cells > 0 then
    cell_next[c] := free_head;
  else
    undefine cell_next[c];
  endif;
  free_head := c;
  free_cells := free_cells + 1;
  undefine cell_refs[c];
  cell_free[c] := true;
  undefine cell_owner[c];
end;


-- ============================================================================
-- Start
-- ============================================================================

startstate "initialisation done"
var previous : cell_t;
begin
  for p : port_t do
    ingress_idle(p);
    undefine ingress_req[p];
    egress[p].held := 0;
    undefine egress[p].copies;
    egress_idle(p);
    undefine egress_req[p];
    reset_state[p] := RUN;
    queue[p].count := 0;
    undefine queue[p].entries;
  endfor;

  -- software opens every stream with take-any
  for s : stream_t do
    undefine history[s].recovered;
    undefine history[s].window;
    history[s].take_any := true;
    for q : sequence_t do
      accepted[s][q] := false;
    endfor;
  endfor;

  -- free list after the initialisation sweep
  undefine cell_next;
  undefine free_head;
  for c : cell_t do
    if isundefined(free_head) then
      free_head := c;
    else
      cell_next[previous] := c;
    endif;
    previous := c;
    undefine cell_refs[c];
    cell_free[c] := true;
    undefine cell_owner[c];
  endfor;
  free_cells := CELLS;

  desc_list := DESCRIPTORS;
  desc_free := DESCRIPTORS;
end;


-- ============================================================================
-- Frames arriving, software resets
-- ============================================================================

ruleset p : port_t; s : stream_t; q : sequence_t do
  rule "frame header arrives"
    ingress[p].state = IN_IDLE & !in_reset(p)
  ==>
  begin
    ingress[p].stream := s;
    ingress[p].sequence := q;
    ingress[p].count := 0;
    ingress[p].bad := false;
    request(p, REQ_HEADER, IN_HEADER);
  end;
end;

ruleset p : port_t do
  rule "software sets port reset"
    reset_state[p] = RUN & p = RESET_PORT
  ==>
  begin
    reset_state[p] := IN_RESET;

    -- the MAC is cleared, so a frame still arriving ends as bad
    switch ingress[p].state
    case IN_HEADER, IN_ALLOC:
      ingress[p].bad := true;
    else
    endswitch;
    cover "the reset cuts a frame that is storing cells" ingress[p].state = IN_ALLOC;
    cover "the reset finds a copy half sent" egress[p].held > 0 & egress[p].index > 0;
  end;

  -- Software has cleared the bit, and drain_busy held the reset until the
  -- port's queues and egress were empty. A reset held longer by software is
  -- the same state with this rule not yet fired.
  rule "port reset ends"
    reset_state[p] = IN_RESET & drained(p)
  ==>
  begin
    reset_state[p] := RUN;
  end;
end;


-- ============================================================================
-- classifier with the header pass of seq_recovery
-- ============================================================================

-- Header pass reads the history and writes nothing. The descriptors are
-- reserved after the check, so a rejected header holds no reservation.
ruleset p : port_t; next : next_t do
  rule "classifier header pass"
    !isundefined(ingress_req[p]) & ingress_req[p] = REQ_HEADER
    & next != GOOD
  ==>
  var v : verdict_t;
  var mask : mask_t;
  begin
    alias f : ingress[p] do
      v := verdict(history[f.stream], f.sequence);
      if v = DUPLICATE & !accepted[f.stream][f.sequence] then
        error "header pass dropped a sequence that no copy delivered";
      endif;
      cover "a duplicate is dropped at the header pass" v = DUPLICATE;

      -- egress mask less the ports in reset, then the reservation by count
      for e : port_t do
        mask[e] := !in_reset(e);
      endfor;
      if v = ACCEPT then
        for e := PORTS-1 to 0 by -1 do
          if popcount(mask) > desc_free & mask[e] then
            mask[e] := false;
          endif;
        endfor;
        cover "the reservation removes a port" popcount(mask) = 1 & !in_reset(0) & !in_reset(1);
        cover "the reservation leaves no port" popcount(mask) = 0;
        desc_free := desc_free - popcount(mask);
      else
        for e : port_t do
          mask[e] := false;
        endfor;
      endif;

      acknowledge_ingress(p, ACK_HEADER);
      if popcount(mask) = 0 then
        ingress_idle(p);
      else
        f.mask := mask;
        f.reserved := popcount(mask);
        if f.bad then
          ingress_bad(p);
        else
          ingress_next(p, next);
        endif;
      endif;
    endalias;
  end;
end;


-- ============================================================================
-- End-of-frame pass of seq_recovery
-- ============================================================================

ruleset p : port_t do
  rule "seq_recovery end-of-frame pass"
    !isundefined(ingress_req[p]) & ingress_req[p] = REQ_EOF
  ==>
  var v : verdict_t;
  begin
    alias f : ingress[p] do
      v := verdict(history[f.stream], f.sequence);
      if v = ACCEPT then
        if accepted[f.stream][f.sequence] then
          error "a sequence was accepted twice";
        endif;
        accepted[f.stream][f.sequence] := true;
        update_history(history[f.stream], f.sequence);
      elsif v = DUPLICATE & !accepted[f.stream][f.sequence] then
        error "end-of-frame pass dropped a sequence that no copy delivered";
      endif;
      cover "an overlapping twin is freed at its end-of-frame pass" v = DUPLICATE;

      acknowledge_ingress(p, ACK_EOF);
      if v = ACCEPT then
        request(p, REQ_LINK, IN_LINK);
      else
        ingress_drop(p);
      endif;
    endalias;
  end;
end;


-- ============================================================================
-- buffer_manager
-- ============================================================================

ruleset p : port_t; next : next_t do
  rule "buffer_manager allocates"
    !isundefined(ingress_req[p]) & ingress_req[p] = REQ_ALLOC
    & (free_cells = 0 -> next = BAD)
    & (ingress[p].bad -> next = BAD)
    & (next = MORE -> ingress[p].count + 1 < FRAME_CELLS)
  ==>
  var c : cell_t;
  begin
    alias f : ingress[p] do
      if free_cells = 0 then
        acknowledge_ingress(p, ACK_FAIL);
        cover "allocation fails for lack of cells" true;
        ingress_bad(p);
      else
        c := free_head;
        if !cell_free[c] then
          error "free list head is not a free cell";
        endif;
        free_cells := free_cells - 1;
        if free_cells > 0 then
          free_head := cell_next[c];
        else
          undefine free_head;
        endif;

        -- refcount = copies reserved, link from the previous cell
        undefine cell_next[c];
        cell_refs[c] := f.reserved;
        cell_free[c] := false;
        if f.count > 0 then
          cell_next[f.chain[f.count - 1]] := c;
          cell_owner[c] := f.chain[0];
        else
          cell_owner[c] := c;
        endif;

        acknowledge_ingress(p, ACK_GRANT);
        f.chain[f.count] := c;
        f.count := f.count + 1;
        ingress_next(p, next);
      endif;
    endalias;
  end;
end;

ruleset p : port_t do
  -- One splice: last.next = free head, free head = first
  rule "buffer_manager frees a chain"
    !isundefined(ingress_req[p]) & ingress_req[p] = REQ_FREE
  ==>
  var first : cell_t;
  var last : cell_t;
  begin
    alias f : ingress[p] do
      for i : index_t do
        if i < f.count then
          if cell_free[f.chain[i]] then
            error "a dropped frame frees a free cell";
          endif;
          if cell_owner[f.chain[i]] != f.chain[0] then
            error "a dropped frame frees a cell it does not own";
          endif;
          if i > 0 then
            if cell_next[f.chain[i - 1]] != f.chain[i] then
              error "a dropped frame's chain is broken";
            endif;
          endif;
        endif;
      endfor;
      cover "a two-cell chain is spliced onto the free list" f.count = 2;
      first := f.chain[0];
      last := f.chain[f.count - 1];
      if free_cells > 0 then
        cell_next[last] := free_head;
      else
        undefine cell_next[last];
      endif;
      free_head := first;
      free_cells := free_cells + f.count;
      for i : index_t do
        if i < f.count then
          undefine cell_refs[f.chain[i]];
          cell_free[f.chain[i]] := true;
          undefine cell_owner[f.chain[i]];
        endif;
      endfor;

      acknowledge_ingress(p, ACK_FREE);
      request(p, REQ_DROP, IN_DROP);
    endalias;
  end;

  rule "buffer_manager reads next"
    !isundefined(egress_req[p]) & egress_req[p] = REQ_READ_NEXT
  ==>
  var c : cell_t;
  begin
    alias w : egress[p] do
      c := w.current;
      if cell_free[c] then
        error "read of the next field of a free cell";
      endif;
      acknowledge_egress(p, ACK_NEXT);
      w.next := cell_next[c];
      if w.next != w.copies[0].chain[w.index + 1] then
        error "copy follows a link out of its own frame";
      endif;

      -- words of the cell go out, then its decrement
      w.state := OUT_DECREMENT;
      egress_req[p] := REQ_DECREMENT;
    endalias;
  end;

  rule "buffer_manager decrements"
    !isundefined(egress_req[p]) & egress_req[p] = REQ_DECREMENT
  ==>
  var c : cell_t;
  begin
    alias w : egress[p] do
      c := w.current;
      if cell_free[c] then
        error "decrement of a free cell";
      endif;
      cover "a decrement finds a cell that two copies hold" cell_refs[c] = 2;
      cell_refs[c] := cell_refs[c] - 1;
      if cell_refs[c] = 0 then
        push_free(c);
      endif;

      acknowledge_egress(p, ACK_DECREMENT);
      if w.index + 1 < w.copies[0].length then
        w.index := w.index + 1;
        w.current := w.next;
        undefine w.next;
        egress_request(p);
      else
        -- copy_done
        for j : 0..HELD-1 do
          if j + 1 < w.held then
            w.copies[j] := w.copies[j + 1];
          endif;
        endfor;
        undefine w.copies[w.held - 1];
        w.held := w.held - 1;
        if w.held > 0 then
          egress_start(p);
        else
          egress_idle(p);
        endif;
      endif;
    endalias;
  end;
end;


-- ============================================================================
-- queue_manager
-- ============================================================================

ruleset p : port_t do
  rule "queue_manager links a frame"
    !isundefined(ingress_req[p]) & ingress_req[p] = REQ_LINK
  ==>
  var k : copy_t;
  begin
    alias f : ingress[p] do
      if popcount(f.mask) != f.reserved then
        error "link of more copies than were reserved";
      endif;
      if desc_list < f.reserved then
        error "link finds no descriptor for a reserved copy";
      endif;
      for i : index_t do
        if i < f.count then
          if cell_refs[f.chain[i]] != f.reserved then
            error "reference count differs from the number of copies";
          endif;
        endif;
      endfor;

      -- one descriptor per copy, appended at the tail
      k.length := f.count;
      k.chain := f.chain;
      for e : port_t do
        if f.mask[e] then
          queue[e].entries[queue[e].count] := k;
          queue[e].count := queue[e].count + 1;
          desc_list := desc_list - 1;
        endif;
      endfor;

      acknowledge_ingress(p, ACK_LINK);
      ingress_idle(p);
    endalias;
  end;

  -- link_drop returns the reservation of any frame dropped after its header
  rule "queue_manager returns a reservation"
    !isundefined(ingress_req[p]) & ingress_req[p] = REQ_DROP
  ==>
  begin
    desc_free := desc_free + ingress[p].reserved;
    acknowledge_ingress(p, ACK_LINK);
    ingress_idle(p);
  end;

  -- Eligibility release, or the drain while the port is in reset
  rule "queue_manager releases a copy"
    queue[p].count > 0 & egress[p].held < HELD
  ==>
  begin
    cover "the drain takes a copy that another port still holds"
      in_reset(p) & cell_refs[queue[p].entries[0].chain[0]] = 2;
    egress[p].copies[egress[p].held] := queue[p].entries[0];
    egress[p].held := egress[p].held + 1;
    if egress[p].held = 1 then
      egress_start(p);
    endif;
    for j : 0..DESCRIPTORS-1 do
      if j + 1 < queue[p].count then
        queue[p].entries[j] := queue[p].entries[j + 1];
      endif;
    endfor;
    undefine queue[p].entries[queue[p].count - 1];
    queue[p].count := queue[p].count - 1;
    desc_list := desc_list + 1;
    desc_free := desc_free + 1;
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership
invariant "a cell is free or owned, never both, and a freed cell has no holder"
  cells_owned();

invariant "the free list holds exactly the free cells"
  free_list_consistent();

invariant "descriptors are free, reserved or queued"
  descriptors_accounted();

-- Data
invariant "every queued or held copy reads its own frame's cells"
  copies_read_own_cells();

-- Reset
invariant "a port in reset takes no new frame"
  forall p : port_t do
    (in_reset(p) & ingress[p].state = IN_HEADER) -> ingress[p].bad
  end;

-- Deadlock and leaks: the chip can always return to empty
liveness "every cell and descriptor can return to the free lists"
  free_cells = CELLS & desc_free = DESCRIPTORS & desc_list = DESCRIPTORS
  & forall p : port_t do
      ingress[p].state = IN_IDLE & egress[p].held = 0 & queue[p].count = 0
    end;
