-- ============================================================================
-- pipelines.m   History, reference-count and queue-head pipelines by cycle
-- ============================================================================

-- Sizes
const
  ADDRESSES   : 2;
  SEQ_MOD     : 4;
  WINDOW      : 2;
  AGE_TOP     : 1;
  COPIES      : 2;
  WAIT_LIMIT  : 16;
  WAIT_BOUND  : WAIT_LIMIT + 4;
  QUEUES      : 2;
  DESCRIPTORS : 4;
  RELEASED    : 2;
  TAGS        : 5;

type
  unit_t : enum { HISTORY_DATA, HISTORY_SLOTS, REFCOUNT, QUEUE };

  -- slot pipeline of the history and the cell links
  address_t   : scalarset(ADDRESSES);
  sequence_t  : 0..SEQ_MOD-1;
  delta_t     : -2..1;
  window_t    : 0..WINDOW-1;
  age_t       : 0..AGE_TOP;
  count_t     : 0..COPIES;
  spi_value_t : 0..1;
  wait_t      : 0..WAIT_BOUND;
  parity_t    : 0..1;

  word_t : record
    take_any  : boolean;
    recovered : sequence_t;
    window    : array[window_t] of boolean;
    age       : age_t;
    count     : count_t;
  end;

  op_t : enum {
    OP_HEADER, OP_EOF, OP_SPI_READ, OP_SPI_WRITE, OP_AGING,
    OP_SET, OP_DECREMENT, OP_READ_NEXT
  };

  slot_t : record
    op       : op_t;
    address  : address_t;
    sequence : sequence_t;
    value    : spi_value_t;
    refs     : count_t;
    word     : word_t;
    expect   : word_t;
  end;

  write_t : record
    valid   : boolean;
    address : address_t;
    word    : word_t;
  end;

  slots_t : record
    header_pending : boolean;
    eof_pending    : boolean;
    spi_pending    : boolean;
    spi_wait       : wait_t;
    aging_pending  : boolean;
    aging_wait     : wait_t;
  end;

  -- queue_manager
  queue_id_t   : 0..QUEUES-1;
  desc_t       : scalarset(DESCRIPTORS);
  desc_count_t : 0..DESCRIPTORS;
  tag_t        : 0..TAGS-1;
  released_t   : 0..RELEASED;
  burst_t      : 0..3;

  entry_t : record
    valid : boolean;
    desc  : desc_t;
    tag   : tag_t;
  end;

  queue_t : record
    head   : entry_t;
    second : entry_t;
    tail   : desc_t;
    fetch  : desc_t;
    count  : desc_count_t;
    refill : boolean;
    burst  : burst_t;
    model  : array[0..DESCRIPTORS-1] of tag_t;
    next   : tag_t;
  end;

  desc_word_t : record
    next : desc_t;
    tag  : tag_t;
  end;

  read_purpose_t : enum { READ_REFILL, READ_POP };

  link_state_t : enum { LINK_IDLE, LINK_WAIT_DESC, LINK_POPPING, LINK_PLACE };

  place_t : enum { DESC_FREE, DESC_LINKING, DESC_QUEUED, DESC_RETURNING };

var
  unit : unit_t;

  -- slot pipeline
  memory     : array[address_t] of word_t;
  reference  : array[address_t] of word_t;
  parity     : parity_t;
  read_slot  : slot_t;
  read_valid : boolean;
  data_slot  : slot_t;
  data_valid : boolean;
  write_reg  : write_t;
  slots      : slots_t;

  -- queue_manager
  desc_memory : array[desc_t] of desc_word_t;
  queue       : array[queue_id_t] of queue_t;
  free_head   : desc_t;
  free_count  : desc_count_t;
  returning   : array[0..DESCRIPTORS-1] of desc_t;
  return_count: desc_count_t;
  read_busy   : boolean;
  read_purpose: read_purpose_t;
  read_queue  : queue_id_t;
  read_data   : desc_word_t;
  link_state  : link_state_t;
  link_queue  : queue_id_t;
  link_desc   : desc_t;
  released    : released_t;
  place       : array[desc_t] of place_t;


-- ============================================================================
-- History word
-- ============================================================================

function delta_of(w : word_t; s : sequence_t) : delta_t;
var d : sequence_t;
begin
  d := (s + SEQ_MOD - w.recovered) % SEQ_MOD;
  if d >= SEQ_MOD / 2 then
    return d - SEQ_MOD;
  endif;
  return d;
end;

-- Acceptance test of sequence recovery
function accepts(w : word_t; s : sequence_t) : boolean;
var delta : delta_t;
begin
  if w.take_any then
    return true;
  endif;
  delta := delta_of(w, s);
  if delta >= WINDOW | delta <= -WINDOW then
    return false;
  endif;
  if delta <= 0 then
    if w.window[-delta] then
      return false;
    endif;
  endif;
  return true;
end;

-- take_any leaves the other fields unused, so they are cleared
function take_any_word() : word_t;
var n : word_t;
begin
  n.take_any := true;
  n.recovered := 0;
  for i : window_t do
    n.window[i] := false;
  endfor;
  n.age := 0;
  undefine n.count;
  return n;
end;

function frame_update(w : word_t; s : sequence_t) : word_t;
var n : word_t;
var delta : delta_t;
begin
  n := w;
  if !accepts(w, s) then
    return n;
  endif;
  if w.take_any then
    n.take_any := false;
    n.recovered := s;
    for i : window_t do
      n.window[i] := (i = 0);
    endfor;
  else
    delta := delta_of(w, s);
    if delta > 0 then
      for i := WINDOW-1 to 0 by -1 do
        if i >= delta then
          n.window[i] := w.window[i - delta];
        else
          n.window[i] := false;
        endif;
      endfor;
      n.window[0] := true;
      n.recovered := s;
    else
      n.window[-delta] := true;
    endif;
  endif;
  n.age := 0;
  return n;
end;

function aging_update(w : word_t) : word_t;
var n : word_t;
begin
  n := w;
  if w.take_any then
    return n;
  endif;
  if w.age = AGE_TOP then
    return take_any_word();
  endif;
  n.age := w.age + 1;
  return n;
end;

-- The two words that the SPI writes in the model
function spi_word(v : spi_value_t) : word_t;
var n : word_t;
begin
  if v = 0 then
    return take_any_word();
  endif;
  n := take_any_word();
  n.take_any := false;
  n.window[0] := true;
  return n;
end;

function apply(w : word_t; s : slot_t) : word_t;
var n : word_t;
begin
  n := w;
  switch s.op
  case OP_EOF:
    return frame_update(w, s.sequence);
  case OP_SPI_WRITE:
    return spi_word(s.value);
  case OP_AGING:
    return aging_update(w);
  case OP_SET:
    n.count := s.refs;
    return n;
  case OP_DECREMENT:
    n.count := w.count - 1;
    return n;
  else
    return n;
  endswitch;
end;

function writes(op : op_t) : boolean;
begin
  switch op
  case OP_EOF, OP_SPI_WRITE, OP_AGING, OP_SET, OP_DECREMENT:
    return true;
  else
    return false;
  endswitch;
end;

function cell_word(n : count_t) : word_t;
var w : word_t;
begin
  undefine w;
  w.count := n;
  return w;
end;


-- ============================================================================
-- Slot pipeline, one rule per clock edge
-- ============================================================================

-- Odd edge: the SRAM writes the write register, and the read issued at the
-- even edge before is registered through the bypass of that same register
procedure odd_edge(bypass : boolean);
begin
  if read_valid then
    data_slot := read_slot;
    if bypass & write_reg.valid then
      if write_reg.address = read_slot.address then
        data_slot.word := write_reg.word;
      endif;
    endif;
    data_valid := true;
  else
    undefine data_slot;
    data_valid := false;
  endif;
  undefine read_slot;
  read_valid := false;
  if write_reg.valid then
    memory[write_reg.address] := write_reg.word;
  endif;
end;

-- Even edge: the registered word goes through the one-cycle update into the
-- write register, and the next slot's read is issued
procedure even_edge(granted : boolean; grant : slot_t);
var g : slot_t;
begin
  undefine write_reg;
  write_reg.valid := false;
  if data_valid then
    if data_slot.word != data_slot.expect then
      error "an operation sees a word other than the sequential reference";
    endif;
    if writes(data_slot.op) then
      write_reg.valid := true;
      write_reg.address := data_slot.address;
      write_reg.word := apply(data_slot.word, data_slot);
    endif;
  endif;

  if granted then
    g := grant;
    g.word := memory[g.address];
    g.expect := reference[g.address];
    reference[g.address] := apply(reference[g.address], g);
    read_slot := g;
    read_valid := true;
  else
    undefine read_slot;
    read_valid := false;
  endif;
  undefine data_slot;
  data_valid := false;
end;

function pipeline_active(u : unit_t) : boolean;
begin
  return unit = u;
end;

-- History: any operation may take any slot. This covers every order that the
-- arbitration of the slot unit below can produce.
ruleset op : op_t; a : address_t; q : sequence_t; v : spi_value_t do
  rule "history even edge"
    pipeline_active(HISTORY_DATA) & parity = 0
    & (op = OP_HEADER | op = OP_EOF | op = OP_SPI_READ | op = OP_SPI_WRITE | op = OP_AGING)
    & ((op = OP_HEADER | op = OP_EOF) | q = 0)
    & (op = OP_SPI_WRITE | v = 0)
  ==>
  var g : slot_t;
  begin
    undefine g;
    g.op := op;
    g.address := a;
    g.sequence := q;
    g.value := v;
    if data_valid then
      if data_slot.address = a then
        cover "an end-of-frame pass follows one on its handle"
          data_slot.op = OP_EOF & op = OP_EOF & accepts(data_slot.word, data_slot.sequence);
        cover "a header pass follows an end-of-frame pass on its handle"
          data_slot.op = OP_EOF & op = OP_HEADER;
        cover "an SPI write follows a frame on its handle"
          data_slot.op = OP_EOF & op = OP_SPI_WRITE;
        cover "a frame follows an SPI write on its handle"
          data_slot.op = OP_SPI_WRITE & op = OP_EOF;
        cover "aging follows a frame on its handle"
          data_slot.op = OP_EOF & op = OP_AGING;
      endif;
    endif;
    even_edge(true, g);
    parity := 1;
  end;
end;

rule "history idle even edge"
  pipeline_active(HISTORY_DATA) & parity = 0
==>
var g : slot_t;
begin
  undefine g;
  even_edge(false, g);
  parity := 1;
end;

rule "history odd edge"
  pipeline_active(HISTORY_DATA) & parity = 1
==>
begin
  odd_edge(true);
  parity := 0;
end;

-- Cell links: allocation sets the count, each copy decrements it, and the
-- walk reads the next field
ruleset op : op_t; a : address_t; n : count_t do
  rule "cell link even edge"
    pipeline_active(REFCOUNT) & parity = 0
    & (op = OP_SET | op = OP_DECREMENT | op = OP_READ_NEXT)
    & (op = OP_SET -> (reference[a].count = 0 & n > 0))
    & (op != OP_SET -> (reference[a].count > 0 & n = 0))
  ==>
  var g : slot_t;
  begin
    undefine g;
    g.op := op;
    g.address := a;
    g.refs := n;
    if data_valid then
      if data_slot.address = a then
        cover "two decrements of one cell in back-to-back slots"
          data_slot.op = OP_DECREMENT & op = OP_DECREMENT;
        cover "a freed cell is allocated in the next slot"
          data_slot.op = OP_DECREMENT & op = OP_SET;
        cover "a walk reads a cell that a decrement is writing"
          data_slot.op = OP_DECREMENT & op = OP_READ_NEXT;
      endif;
    endif;
    even_edge(true, g);
    parity := 1;
  end;
end;

rule "cell link idle even edge"
  pipeline_active(REFCOUNT) & parity = 0
==>
var g : slot_t;
begin
  undefine g;
  even_edge(false, g);
  parity := 1;
end;

rule "cell link odd edge"
  pipeline_active(REFCOUNT) & parity = 1
==>
begin
  odd_edge(true);
  parity := 0;
end;


-- ============================================================================
-- History slot arbitration
-- ============================================================================

rule "header pass requested"
  pipeline_active(HISTORY_SLOTS) & !slots.header_pending
==>
begin
  slots.header_pending := true;
end;

rule "end-of-frame pass requested"
  pipeline_active(HISTORY_SLOTS) & !slots.eof_pending
==>
begin
  slots.eof_pending := true;
end;

rule "SPI access requested"
  pipeline_active(HISTORY_SLOTS) & !slots.spi_pending
==>
begin
  slots.spi_pending := true;
  slots.spi_wait := 0;
end;

rule "aging step requested"
  pipeline_active(HISTORY_SLOTS) & !slots.aging_pending
==>
begin
  slots.aging_pending := true;
  slots.aging_wait := 0;
end;

-- A service takes a free slot, or any slot once it has waited 16 cycles.
-- Header passes go before end-of-frame passes.
rule "slot clock edge"
  pipeline_active(HISTORY_SLOTS)
==>
begin
  alias s : slots do
    if parity = 0 then
      if s.spi_pending & s.spi_wait >= WAIT_LIMIT then
        cover "an SPI access takes a slot from waiting frames" s.header_pending | s.eof_pending;
        s.spi_pending := false;
      elsif s.aging_pending & s.aging_wait >= WAIT_LIMIT then
        cover "an aging step takes a slot from waiting frames" s.header_pending | s.eof_pending;
        s.aging_pending := false;
      elsif s.header_pending then
        s.header_pending := false;
      elsif s.eof_pending then
        s.eof_pending := false;
      elsif s.spi_pending then
        s.spi_pending := false;
      elsif s.aging_pending then
        s.aging_pending := false;
      endif;
    endif;

    if s.spi_pending then
      if s.spi_wait = WAIT_BOUND then
        error "an SPI access to the history is starved";
      endif;
      s.spi_wait := s.spi_wait + 1;
    else
      undefine s.spi_wait;
    endif;
    if s.aging_pending then
      if s.aging_wait = WAIT_BOUND then
        error "an aging step is starved";
      endif;
      s.aging_wait := s.aging_wait + 1;
    else
      undefine s.aging_wait;
    endif;
  endalias;
  parity := 1 - parity;
end;


-- ============================================================================
-- queue_manager: head and second registers, descriptor memory, free list
-- ============================================================================

procedure return_descriptor(d : desc_t);
begin
  returning[return_count] := d;
  return_count := return_count + 1;
  place[d] := DESC_RETURNING;
end;

function held(r : queue_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  if r.head.valid then
    n := n + 1;
  endif;
  if r.second.valid then
    n := n + 1;
  endif;
  if r.refill then
    n := n + 1;
  endif;
  return n;
end;

procedure entry_clear(var x : entry_t);
begin
  undefine x;
  x.valid := false;
end;

-- One clock edge. Inputs: a link request from ingress, a release from
-- eligibility, a copy_done from port_egress.
ruleset new_link : 0..QUEUES; release : 0..QUEUES; done : boolean do
  rule "queue clock edge"
    pipeline_active(QUEUE)
    & (new_link > 0 -> link_state = LINK_IDLE)
    & (release > 0 -> (queue[release - 1].head.valid & released < RELEASED))
    & (done -> released > 0)
  ==>
  var memory_free : boolean;
  var captured : boolean;
  var data : desc_word_t;
  var purpose : read_purpose_t;
  var from : queue_id_t;
  var rq : queue_id_t;
  var placed : boolean;
  begin
    memory_free := true;

    -- read data of the previous edge is registered
    captured := read_busy;
    if captured then
      data := read_data;
      purpose := read_purpose;
      if purpose = READ_REFILL then
        from := read_queue;
      endif;
    endif;
    read_busy := false;
    undefine read_data;
    undefine read_purpose;
    undefine read_queue;

    -- copy_done frees a release slot
    if done then
      released := released - 1;
    endif;

    -- release from eligibility
    if release > 0 then
      rq := release - 1;
      alias r : queue[rq] do
        if r.head.tag != r.model[0] then
          error "a release hands out a copy out of its queue's order";
        endif;
        for j : 0..DESCRIPTORS-1 do
          if j + 1 < r.count then
            r.model[j] := r.model[j + 1];
          endif;
        endfor;
        undefine r.model[r.count - 1];
        return_descriptor(r.head.desc);
        r.count := r.count - 1;
        released := released + 1;
        if r.burst < 3 then
          r.burst := r.burst + 1;
        endif;
        cover "three releases on one queue back to back" r.burst = 3;
        if r.second.valid then
          r.head := r.second;
          entry_clear(r.second);
        else
          entry_clear(r.head);
        endif;
      endalias;
    endif;
    for q : queue_id_t do
      if release = 0 | release - 1 != q then
        queue[q].burst := 0;
      endif;
    endfor;

    -- Refill read, first claim on the memory. It reads the word of the last
    -- copy loaded into the registers, which names the next one. The address
    -- comes from a register, never from read data arriving at this edge.
    for q : queue_id_t do
      alias r : queue[q] do
        if memory_free & !r.refill & held(r) < 2 & held(r) < r.count then
          read_busy := true;
          read_purpose := READ_REFILL;
          read_queue := q;
          read_data := desc_memory[r.fetch];
          r.refill := true;
          memory_free := false;
        endif;
      endalias;
    endfor;

    -- refill data goes to the first register that is empty
    if captured & purpose = READ_REFILL then
      alias r : queue[from] do
        r.refill := false;
        if r.count >= 1 then
          if !r.head.valid then
            cover "refill data goes straight to the head after two releases" true;
            r.head.valid := true;
            r.head.desc := data.next;
            r.head.tag := data.tag;
            if !r.second.valid then
              r.fetch := data.next;
            endif;
          elsif !r.second.valid & r.count >= 2 then
            r.second.valid := true;
            r.second.desc := data.next;
            r.second.tag := data.tag;
            r.fetch := data.next;
          else
            error "refill data has no register to go to";
          endif;
        endif;
      endalias;
    endif;

    -- pop data gives the new free head
    if captured & purpose = READ_POP then
      if free_count > 0 then
        free_head := data.next;
      else
        undefine free_head;
      endif;
      link_state := LINK_PLACE;
    endif;

    -- link: place the popped descriptor in registers or behind the tail
    placed := false;
    if link_state = LINK_PLACE then
      alias r : queue[link_queue] do
        if r.count < 2 then
          if r.count = 0 then
            r.head.valid := true;
            r.head.desc := link_desc;
            r.head.tag := r.next;
          elsif r.head.valid | r.refill then
            r.second.valid := true;
            r.second.desc := link_desc;
            r.second.tag := r.next;
          else
            error "link finds no register for a short queue";
          endif;
          r.fetch := link_desc;
          placed := true;
        elsif memory_free then
          cover "a link is written behind the tail of a long queue" r.count >= 3;
          desc_memory[r.tail].next := link_desc;
          desc_memory[r.tail].tag := r.next;
          memory_free := false;
          placed := true;
        endif;
        if placed then
          cover "a link completes in the cycle of a release on its queue"
            release > 0 & release - 1 = link_queue;
          r.model[r.count] := r.next;
          r.next := (r.next + 1) % TAGS;
          r.count := r.count + 1;
          r.tail := link_desc;
          place[link_desc] := DESC_QUEUED;
          link_state := LINK_IDLE;
          undefine link_queue;
          undefine link_desc;
        endif;
      endalias;
    endif;

    -- link: pop a descriptor, the read gives the next free head
    cover "a link waits for a returned descriptor"
      link_state = LINK_WAIT_DESC & free_count = 0 & return_count > 0;
    if link_state = LINK_WAIT_DESC & memory_free & free_count > 0 then
      link_desc := free_head;
      if place[free_head] != DESC_FREE then
        error "the free list hands out a descriptor in use";
      endif;
      place[free_head] := DESC_LINKING;
      free_count := free_count - 1;
      read_busy := true;
      read_purpose := READ_POP;
      read_data := desc_memory[free_head];
      memory_free := false;
      link_state := LINK_POPPING;
    endif;

    -- returned descriptors go back on the free list when the memory is free
    -- and no pop is reading the old head
    if return_count > 0 & memory_free & link_state != LINK_POPPING then
      if free_count > 0 then
        desc_memory[returning[0]].next := free_head;
      else
        undefine desc_memory[returning[0]];
      endif;
      undefine desc_memory[returning[0]].tag;
      free_head := returning[0];
      free_count := free_count + 1;
      place[returning[0]] := DESC_FREE;
      for j : 0..DESCRIPTORS-1 do
        if j + 1 < return_count then
          returning[j] := returning[j + 1];
        endif;
      endfor;
      undefine returning[return_count - 1];
      return_count := return_count - 1;
      memory_free := false;
    endif;

    -- new link request, reserved by count
    if new_link > 0 then
      link_queue := new_link - 1;
      link_state := LINK_WAIT_DESC;
    endif;
  end;
end;

function queue_descriptors() : boolean;
var seen : array[desc_t] of boolean;
var d : desc_t;
begin
  for x : desc_t do
    seen[x] := false;
  endfor;
  if free_count > 0 then
    -- while a pop reads the old head, the list goes on from its next field
    if link_state = LINK_POPPING then
      d := read_data.next;
    else
      d := free_head;
    endif;
    for step := 1 to free_count do
      if seen[d] | place[d] != DESC_FREE then
        return false;
      endif;
      seen[d] := true;
      if step < free_count then
        d := desc_memory[d].next;
      endif;
    endfor;
  endif;
  for x : desc_t do
    if place[x] = DESC_FREE & !seen[x] then
      return false;
    endif;
  endfor;
  return true;
end;


-- ============================================================================
-- Start, one state for each unit
-- ============================================================================

ruleset u : unit_t do
  startstate "unit"
  begin
    unit := u;
    undefine memory;
    undefine reference;
    undefine parity;
    undefine read_slot;
    undefine read_valid;
    undefine data_slot;
    undefine data_valid;
    undefine write_reg;
    undefine slots;
    undefine desc_memory;
    undefine queue;
    undefine free_head;
    undefine free_count;
    undefine returning;
    undefine return_count;
    undefine read_busy;
    undefine read_purpose;
    undefine read_queue;
    undefine read_data;
    undefine link_state;
    undefine link_queue;
    undefine link_desc;
    undefine released;
    undefine place;

    switch u
    case HISTORY_DATA, REFCOUNT:
      parity := 0;
      read_valid := false;
      data_valid := false;
      write_reg.valid := false;
      for a : address_t do
        if u = HISTORY_DATA then
          memory[a] := take_any_word();
        else
          memory[a] := cell_word(0);
        endif;
        reference[a] := memory[a];
      endfor;

    case HISTORY_SLOTS:
      parity := 0;
      slots.header_pending := false;
      slots.eof_pending := false;
      slots.spi_pending := false;
      slots.aging_pending := false;

    case QUEUE:
      for q : queue_id_t do
        entry_clear(queue[q].head);
        entry_clear(queue[q].second);
        queue[q].count := 0;
        queue[q].refill := false;
        queue[q].burst := 0;
        queue[q].next := 0;
      endfor;
      free_count := 0;
      for d : desc_t do
        if free_count > 0 then
          desc_memory[d].next := free_head;
        endif;
        free_head := d;
        free_count := free_count + 1;
        place[d] := DESC_FREE;
      endfor;
      return_count := 0;
      read_busy := false;
      link_state := LINK_IDLE;
      released := 0;
    endswitch;
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

-- Data: an idle pipeline holds the sequential reference
invariant "idle slot pipeline holds the reference"
  ((unit = HISTORY_DATA | unit = REFCOUNT) & !read_valid & !data_valid & !write_reg.valid)
    -> forall a : address_t do memory[a] = reference[a] end;

-- Queue registers follow the queue's contents
invariant "queue head is valid while the queue holds a copy, bursts of three aside"
  unit = QUEUE
    -> forall q : queue_id_t do
         (queue[q].count >= 1 & queue[q].burst < 3) -> queue[q].head.valid
       end;

invariant "descriptors are on the free list, linking, queued or returning"
  unit = QUEUE -> queue_descriptors();

liveness "a link request completes and returned descriptors reach the free list"
  unit != QUEUE | (link_state = LINK_IDLE & return_count = 0);
