-- row-pair requests from the lanes, fill arbiter with joining, frame store and fill bus

const
  LANES: 2;
  SLOTS: 3;
  KEYS: 3;
  BUFFER: 2;
  ORDER: 3;
  ROUTE: 3;
  BEATS: 2;

type
  lane_t: 0..LANES-1;
  slot_t: scalarset(SLOTS);
  key_t: scalarset(KEYS);
  entry_t: 0..ORDER-1;
  beat_index_t: 0..BEATS-1;
  mask_t: array[lane_t] of boolean;

  slot_state_t: record
    pending: boolean;
    key: key_t;
    beats: beat_index_t;
  end;

  lane_state_t: record
    slots: array[slot_t] of slot_state_t;
    credits: 0..BUFFER;
    route: array[0..ROUTE-1] of slot_t;
    route_count: 0..ROUTE;
    link_valid: boolean;
    link: key_t;
  end;

  order_entry_t: record
    key: key_t;
    mask: mask_t;
    started: boolean;
  end;

  response_t: record
    valid: boolean;
    beat: beat_index_t;
    data: key_t;
  end;

  beat_t: record
    valid: boolean;
    mask: mask_t;
    beat: beat_index_t;
    data: key_t;
  end;

var
  lanes: array[lane_t] of lane_state_t;
  buffer: array[lane_t] of array[0..BUFFER-1] of key_t;
  buffer_count: array[lane_t] of 0..BUFFER;
  credit_return: array[lane_t] of 0..BUFFER;
  next_lane: lane_t;
  order: array[entry_t] of order_entry_t;
  order_count: 0..ORDER;
  outstanding: 0..ORDER;
  fill: beat_t;
  store: array[entry_t] of key_t;
  store_count: 0..ORDER;
  store_beat: beat_index_t;
  store_response: response_t;
  reset_allowed: boolean;

procedure reset_lane(l: lane_t);
begin
  undefine lanes[l];
  for s: slot_t do
    lanes[l].slots[s].pending := false;
  end;
  lanes[l].credits := BUFFER;
  lanes[l].route_count := 0;
  lanes[l].link_valid := false;
end;

procedure reset_top();
begin
  undefine buffer;
  for l: lane_t do
    buffer_count[l] := 0;
    credit_return[l] := 0;
  end;
  next_lane := 0;
  undefine order;
  order_count := 0;
  outstanding := 0;
  undefine fill;
  fill.valid := false;
end;

-- the frame store partner is reset with the core, so nothing it held before the reset reaches the block
procedure reset_store();
begin
  undefine store;
  store_count := 0;
  store_beat := 0;
  undefine store_response;
  store_response.valid := false;
end;

-- The lane never requests a row pair that one of its slots has pending, so the pending slots of a lane
-- hold different keys and a beat's key tells which slot it belongs to.
function key_pending(l: lane_t; k: key_t): boolean;
begin
  for s: slot_t do
    if lanes[l].slots[s].pending & lanes[l].slots[s].key = k then
      return true;
    end;
  end;
  return false;
end;

function granted(l: lane_t): boolean;
begin
  return buffer_count[l] > 0 & (l = next_lane | buffer_count[next_lane] = 0);
end;

-- A lane joins only an entry younger than every entry that already holds its mask bit. Its beats then
-- still arrive in its own request order, which is the order of its routing FIFO.
function joinable(l: lane_t; j: entry_t): boolean;
begin
  if j >= order_count | order[j].started | order[j].key != buffer[l][0] then
    return false;
  end;
  for i: entry_t do
    if i >= j & i < order_count & order[i].mask[l] then
      return false;
    end;
  end;
  return true;
end;

-- the request leaves the receiver buffer and its credit goes back to the lane
procedure take(l: lane_t);
begin
  for k: 0..BUFFER-2 do
    if k + 1 < buffer_count[l] then
      buffer[l][k] := buffer[l][k + 1];
    end;
  end;
  undefine buffer[l][buffer_count[l] - 1];
  buffer_count[l] := buffer_count[l] - 1;
  credit_return[l] := credit_return[l] + 1;
  next_lane := (l + 1) % LANES;
end;

-- lane
ruleset l: lane_t; s: slot_t; k: key_t do
rule "lane requests a row pair"
  !lanes[l].slots[s].pending & !key_pending(l, k)
  & lanes[l].route_count < ROUTE & lanes[l].credits > 0 & !lanes[l].link_valid
==>
begin
  lanes[l].slots[s].pending := true;
  lanes[l].slots[s].key := k;
  lanes[l].slots[s].beats := 0;
  lanes[l].route[lanes[l].route_count] := s;
  lanes[l].route_count := lanes[l].route_count + 1;
  lanes[l].credits := lanes[l].credits - 1;
  lanes[l].link_valid := true;
  lanes[l].link := k;
end;
end;

ruleset l: lane_t do
rule "lane takes a fill beat"
  fill.valid & fill.mask[l]
==>
var
  s: slot_t;
begin
  if lanes[l].route_count - buffer_count[l] - (lanes[l].link_valid ? 1 : 0) <= 0 then
    error "fill beat with no request outstanding";
  end;
  s := lanes[l].route[0];
  if !lanes[l].slots[s].pending then
    error "fill beat for a slot that is not pending";
  end;
  assert fill.data = lanes[l].slots[s].key "fill data of another row pair";
  assert fill.beat = lanes[l].slots[s].beats "fill beat out of its place in the row pair";

  if fill.beat < BEATS - 1 then
    lanes[l].slots[s].beats := fill.beat + 1;
  else
    undefine lanes[l].slots[s];
    lanes[l].slots[s].pending := false;
    for k: 0..ROUTE-2 do
      if k + 1 < lanes[l].route_count then
        lanes[l].route[k] := lanes[l].route[k + 1];
      end;
    end;
    undefine lanes[l].route[lanes[l].route_count - 1];
    lanes[l].route_count := lanes[l].route_count - 1;
  end;

  fill.mask[l] := false;
  if forall m: lane_t do !fill.mask[m] endforall then
    undefine fill;
    fill.valid := false;
  end;
end;

rule "lane takes a credit"
  credit_return[l] > 0
==>
begin
  if lanes[l].credits = BUFFER then
    error "credit returned with every credit at the lane";
  end;
  lanes[l].credits := lanes[l].credits + 1;
  credit_return[l] := credit_return[l] - 1;
end;

-- top receiver buffer
rule "top takes a request"
  lanes[l].link_valid
==>
begin
  if buffer_count[l] = BUFFER then
    error "request with no room in the receiver buffer";
  end;
  buffer[l][buffer_count[l]] := lanes[l].link;
  buffer_count[l] := buffer_count[l] + 1;
  undefine lanes[l].link;
  lanes[l].link_valid := false;
end;
end;

-- fill arbiter, round robin over the lanes
ruleset l: lane_t do
rule "arbiter issues a read"
  granted(l) & outstanding < ORDER
==>
begin
  if order_count = ORDER then
    error "read issued with the request-order FIFO full";
  end;
  if store_count = ORDER then
    error "read issued with the frame store full";
  end;
  order[order_count].key := buffer[l][0];
  order[order_count].started := false;
  for m: lane_t do
    order[order_count].mask[m] := m = l;
  end;
  order_count := order_count + 1;
  outstanding := outstanding + 1;
  store[store_count] := buffer[l][0];
  store_count := store_count + 1;
  take(l);
end;
end;

ruleset l: lane_t; j: entry_t do
rule "arbiter joins a read"
  granted(l) & joinable(l, j)
==>
begin
  order[j].mask[l] := true;
  take(l);
end;
end;

-- frame store, answers in request order
rule "frame store answers"
  store_count > 0 & !store_response.valid
==>
begin
  store_response.valid := true;
  store_response.beat := store_beat;
  store_response.data := store[0];
  if store_beat < BEATS - 1 then
    store_beat := store_beat + 1;
  else
    store_beat := 0;
    for k: 0..ORDER-2 do
      if k + 1 < store_count then
        store[k] := store[k + 1];
      end;
    end;
    undefine store[store_count - 1];
    store_count := store_count - 1;
  end;
end;

-- response onto the fill bus, to every lane in the mask at the head of the request order
rule "top routes a response"
  store_response.valid & !fill.valid
==>
begin
  if order_count = 0 then
    error "frame store response with no request outstanding";
  end;
  fill.valid := true;
  fill.mask := order[0].mask;
  fill.beat := store_response.beat;
  fill.data := store_response.data;

  if store_response.beat < BEATS - 1 then
    order[0].started := true;
  else
    for k: 0..ORDER-2 do
      if k + 1 < order_count then
        order[k] := order[k + 1];
      end;
    end;
    undefine order[order_count - 1];
    order_count := order_count - 1;
    outstanding := outstanding - 1;
  end;

  undefine store_response;
  store_response.valid := false;
end;

-- While a reset can still come, it reaches a state with no fill outstanding from anywhere and the
-- liveness property would hold trivially. The rule below gives every state a copy in which the reset
-- stays released, and liveness is decided there.
rule "core reset"
  reset_allowed
==>
begin
  for l: lane_t do
    reset_lane(l);
  end;
  reset_top();
  reset_store();
end;

rule "reset stays released"
  reset_allowed
==>
begin
  reset_allowed := false;
end;

startstate
begin
  for l: lane_t do
    reset_lane(l);
  end;
  reset_top();
  reset_store();
  reset_allowed := true;
end;

-- credits, buffer entries and requests on the link always add up
invariant "credit count"
  forall l: lane_t do
    lanes[l].credits + buffer_count[l] + credit_return[l] + (lanes[l].link_valid ? 1 : 0) = BUFFER
  endforall;

invariant "one request per pending slot"
  forall l: lane_t do forall s: slot_t do
    lanes[l].slots[s].pending
    -> exists k: 0..ROUTE-1 do k < lanes[l].route_count & lanes[l].route[k] = s endexists
  endforall endforall;

-- every row pair requested is filled
liveness "fills complete"
  forall l: lane_t do lanes[l].route_count = 0 endforall;
