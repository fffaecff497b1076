-- Frame states against the partials that travel from the ports to the map

const
  PORTS: 2;
  CHIRPS_MAX: 2;
  FRAMES: 2;

  -- 0 is the design; 1 clears at once on an abort in accumulate; 2 leaves
  -- the transport registers out of busy
  MUTANT: 0;

type
  port_t: scalarset(PORTS);
  chirp_t: 0..CHIRPS_MAX-1;
  frame_t: 0..FRAMES-1;
  count_t: 0..CHIRPS_MAX;
  window_t: 1..CHIRPS_MAX;
  enable_t: enum { ALL_PORTS, ONE_PORT, NO_PORT };

  -- DRAIN is the first part of fft, or of the clearing pass after an abort
  phase_t: enum { CLEARING, IDLE, ACCUMULATE, DRAIN, FFT, READOUT };

  partial_t: record
    full: boolean;
    frame: frame_t;
    chirp: chirp_t;
  end;

var
  -- FRAME CONTROLLER
  phase: phase_t;
  aborted: boolean;            -- the drain ends in a clearing pass
  start_pending: boolean;
  frame_num: frame_t;          -- latched at the start
  chirps: window_t;
  port_en: array [port_t] of boolean;
  written: array [port_t] of count_t;

  -- SOFTWARE
  timeout_on: boolean;
  software_quiet: boolean;     -- software does nothing more

  -- PORTS AND DATAPATH
  dead: array [port_t] of boolean;
  input_reg: array [port_t] of partial_t;
  transport: array [port_t] of partial_t;
  bank: array [port_t] of partial_t;

procedure empty(var x: partial_t);
begin
  x.full := false;
  undefine x.frame;
  undefine x.chirp;
end;

-- FRAME_CFG as software left it when the frame starts
procedure start_frame(f: frame_t; c: window_t; e: enable_t; q: port_t);
begin
  phase := ACCUMULATE;
  start_pending := false;
  frame_num := f;
  chirps := c;
  for p: port_t do
    port_en[p] := e = ALL_PORTS | (e = ONE_PORT & p = q);
    written[p] := 0;
  end;
end;

procedure close_frame();
begin
  undefine frame_num;
  undefine chirps;
  undefine port_en;
  undefine written;
end;

function busy(): boolean;
begin
  return exists p: port_t do
    bank[p].full | (MUTANT != 2 & transport[p].full)
  end;
end;

function all_written(): boolean;
begin
  return forall p: port_t do !port_en[p] | written[p] >= chirps end;
end;

function waits_on_dead_port(): boolean;
begin
  return phase = ACCUMULATE & exists p: port_t do dead[p] & port_en[p] end;
end;

startstate "reset"
begin
  phase := CLEARING;
  aborted := false;
  start_pending := false;
  close_frame();
  for p: port_t do
    dead[p] := false;
    empty(input_reg[p]);
    empty(transport[p]);
    empty(bank[p]);
  end;
  timeout_on := false;
  software_quiet := false;
end;

-- SOFTWARE

rule "write TIMEOUT" !software_quiet ==>
begin
  timeout_on := !timeout_on;
end;

ruleset f: frame_t; c: window_t; e: enable_t; q: port_t do
  rule "frame start" !software_quiet ==>
  begin
    switch phase
    case IDLE:
      start_frame(f, c, e, q);
    case ACCUMULATE:
      start_pending := true;
      phase := DRAIN;
    else
      start_pending := true;
    end;
  end;

  rule "pending start after readout" phase = READOUT & start_pending ==>
  begin
    start_frame(f, c, e, q);
  end;

  rule "pending start after clearing" phase = CLEARING & start_pending ==>
  begin
    start_frame(f, c, e, q);
  end;
end;

rule "abort" !software_quiet & (phase = ACCUMULATE | phase = DRAIN | phase = FFT | phase = READOUT) ==>
begin
  switch phase
  case ACCUMULATE:
    if MUTANT = 1 then
      phase := CLEARING;
      close_frame();
    else
      phase := DRAIN;
      aborted := true;
    end;
  case DRAIN:
    aborted := true;
  else
    phase := CLEARING;
  end;
end;

rule "software stops" !software_quiet ==>
begin
  software_quiet := true;
end;

-- FRAME CONTROLLER

rule "all ports written" phase = ACCUMULATE & all_written() ==>
begin
  phase := DRAIN;
end;

rule "time-out" phase = ACCUMULATE & timeout_on ==>
begin
  phase := DRAIN;
end;

rule "pipelines drained" phase = DRAIN & !busy() ==>
begin
  close_frame();
  if aborted then
    phase := CLEARING;
    aborted := false;
  else
    phase := FFT;
  end;
end;

rule "fft done" phase = FFT ==>
begin
  phase := READOUT;
end;

rule "readout done" phase = READOUT & !start_pending ==>
begin
  phase := IDLE;
end;

rule "clear done" phase = CLEARING & !start_pending ==>
begin
  phase := IDLE;
end;

-- PORTS

ruleset p: port_t; f: frame_t; c: chirp_t do
  rule "partial" !dead[p] & !input_reg[p].full ==>
  begin
    input_reg[p].full := true;
    input_reg[p].frame := f;
    input_reg[p].chirp := c;
  end;
end;

-- one port stays alive, so that something can always happen
ruleset p: port_t do
  rule "port dies" !dead[p] & exists q: port_t do q != p & !dead[q] end ==>
  begin
    dead[p] := true;
  end;
end;

-- PORT BUS AND BANK

ruleset p: port_t do
  rule "accept check" input_reg[p].full & !transport[p].full ==>
  begin
    if phase = ACCUMULATE then
      if port_en[p] & input_reg[p].frame = frame_num & input_reg[p].chirp < chirps then
        transport[p] := input_reg[p];
      end;
    end;
    empty(input_reg[p]);
  end;

  rule "holding register" transport[p].full & !bank[p].full ==>
  begin
    bank[p] := transport[p];
    empty(transport[p]);
  end;

  -- the map write and its write event to the frame controller
  rule "map write" bank[p].full ==>
  begin
    assert phase = ACCUMULATE | phase = DRAIN "map written in a state that expects no write";
    assert bank[p].frame = frame_num "partial of another frame reaches the map";
    assert bank[p].chirp < chirps "partial outside the chirp window reaches the map";
    assert port_en[p] "partial of a disabled port reaches the map";
    if written[p] <= bank[p].chirp then
      written[p] := bank[p].chirp + 1;
    end;
    empty(bank[p]);
  end;
end;

-- PROPERTIES

invariant "bank and access port kept apart"
  phase = ACCUMULATE | phase = DRAIN |
  forall p: port_t do !transport[p].full & !bank[p].full end;

invariant "start pending only outside idle"
  !(start_pending & phase = IDLE);

liveness "frame returns to idle"
  phase = IDLE | !software_quiet | (!timeout_on & waits_on_dead_port());

cover "frame closed by the last chirp"
  phase = ACCUMULATE & all_written() & exists p: port_t do port_en[p] end;
cover "accepted partial in flight at the close" phase = DRAIN & busy();
cover "partial of another frame number at the accept check"
  phase = ACCUMULATE & exists p: port_t do
    input_reg[p].full & port_en[p] & input_reg[p].frame != frame_num
  end;
cover "partial outside the window at the accept check"
  phase = ACCUMULATE & chirps = 1 & exists p: port_t do
    input_reg[p].full & port_en[p] & input_reg[p].chirp = 1
  end;
cover "abort with a partial in the bank" phase = DRAIN & aborted & busy();
cover "frame closed by the time-out with a port missing"
  phase = DRAIN & !aborted & exists p: port_t do dead[p] & port_en[p] end;
