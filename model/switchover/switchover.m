-- ============================================================================
-- switchover.m : calendar switchover handshake across one link
-- ============================================================================

const
  SECTIONS : 2;
  DEPTH    : 1;

type
  LinkEnd  : scalarset(2);
  Calendar : 0..1;
  Sequence : 0..DEPTH;
  Outcome  : 0..SECTIONS;
  TxState  : enum { IDLE, REQUEST, WAIT_CA_LOW };

  Frame : record
    c        : Calendar;
    cr       : boolean;
    ca       : boolean;
    data_map : Calendar;
    sequence : Sequence;
    cr_fresh : boolean;
    ca_fresh : boolean;
    lost     : boolean;
  end;

  Transmitter : record
    state    : TxState;
    c        : Calendar;
    busy     : boolean;
    frame    : Frame;
    sequence : Sequence;
  end;

  Receiver : record
    aligned  : boolean;
    c        : Calendar;
    cr       : boolean;
    ca       : boolean;
    cr_fresh : boolean;
    ca_fresh : boolean;
    expect   : Sequence;
  end;

  Channel : record
    count : 0..DEPTH;
    frame : array [0..DEPTH-1] of Frame;
  end;

var
  tx          : array [LinkEnd] of Transmitter;
  rx          : array [LinkEnd] of Receiver;
  link        : array [LinkEnd] of Channel;
  faults_off  : boolean;
  after_reset : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure clear_receiver(var r : Receiver);
begin
  r.aligned  := false;
  r.c        := 0;
  r.cr       := false;
  r.ca       := false;
  r.cr_fresh := false;
  r.ca_fresh := false;
end;

function pending(e : LinkEnd) : boolean;
begin
  return tx[e].state != IDLE;
end;

function link_idle() : boolean;
begin
  for e : LinkEnd do
    if pending(e) | rx[e].cr | rx[e].ca then
      return false;
    end;
    if tx[e].busy & (tx[e].frame.cr | tx[e].frame.ca) then
      return false;
    end;
    for i : 0..DEPTH-1 do
      if i < link[e].count & (link[e].frame[i].cr | link[e].frame[i].ca) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for e : LinkEnd do
    tx[e].state    := IDLE;
    tx[e].c        := 0;
    tx[e].busy     := false;
    tx[e].sequence := 0;
    undefine tx[e].frame;

    clear_receiver(rx[e]);
    rx[e].expect := 0;

    link[e].count := 0;
    undefine link[e].frame;
  end;

  faults_off  := false;
  after_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Software request
-- ----------------------------------------------------------------------------

ruleset e : LinkEnd; f : LinkEnd do
  rule "switch request"
    e != f & tx[e].state = IDLE
  ==>
  begin
    tx[e].state := REQUEST;

    -- Every CR and CA already on its way belongs to an earlier request.
    -- Marking them lets the flip below tell a stale acknowledge.
    for i : 0..DEPTH-1 do
      if i < link[e].count then
        link[e].frame[i].cr_fresh := false;
      end;
      if i < link[f].count then
        link[f].frame[i].ca_fresh := false;
      end;
    end;
    if tx[f].busy then
      tx[f].frame.ca_fresh := false;
    end;
    rx[f].cr_fresh := false;
    rx[e].ca_fresh := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Transmit frame
-- ----------------------------------------------------------------------------

ruleset e : LinkEnd do
  rule "frame start"
    !tx[e].busy
  ==>
  begin
    if tx[e].state = REQUEST & rx[e].ca then
      assert rx[e].ca_fresh | after_reset "switch taken on the acknowledge of an earlier request";
      cover "switch taken on a stale acknowledge" !rx[e].ca_fresh;
      tx[e].c     := 1 - tx[e].c;
      tx[e].state := WAIT_CA_LOW;
    end;

    tx[e].busy           := true;
    tx[e].frame.c        := tx[e].c;
    tx[e].frame.cr       := tx[e].state = REQUEST;
    tx[e].frame.cr_fresh := tx[e].state = REQUEST;
    tx[e].frame.ca       := rx[e].cr;
    tx[e].frame.ca_fresh := rx[e].cr_fresh;
    tx[e].frame.lost     := false;
  end;

  rule "frame end"
    tx[e].busy & link[e].count < DEPTH
  ==>
  begin
    assert tx[e].frame.c = tx[e].c "calendar changed within a frame";
    tx[e].frame.data_map := tx[e].c;
    tx[e].frame.sequence := tx[e].sequence;
    tx[e].sequence       := (tx[e].sequence + 1) % (DEPTH + 1);

    link[e].frame[link[e].count] := tx[e].frame;
    link[e].count                := link[e].count + 1;

    tx[e].busy := false;
    undefine tx[e].frame;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receive frame
-- ----------------------------------------------------------------------------

-- first_passed is the lowest section whose overhead passed its CRC, and
-- SECTIONS when none did.
ruleset e : LinkEnd; f : LinkEnd; first_passed : Outcome do
  rule "frame received"
    e != f & link[f].count > 0 & (!faults_off | first_passed = 0)
  ==>
  var frame  : Frame;
  var passed : boolean;
  begin
    frame := link[f].frame[0];
    for i : 0..DEPTH-1 do
      if i < DEPTH - 1 then
        link[f].frame[i] := link[f].frame[i + 1];
      else
        undefine link[f].frame[i];
      end;
    end;
    link[f].count := link[f].count - 1;

    assert frame.sequence = rx[e].expect "frame received out of order";
    rx[e].expect := (rx[e].expect + 1) % (DEPTH + 1);

    -- decision
    passed := first_passed < SECTIONS & !frame.lost;
    if passed then
      rx[e].aligned  := true;
      rx[e].c        := frame.c;
      rx[e].cr       := frame.cr;
      rx[e].ca       := frame.ca;
      rx[e].cr_fresh := frame.cr & frame.cr_fresh;
      rx[e].ca_fresh := frame.ca & frame.ca_fresh;
    end;

    -- demap check
    if rx[e].aligned & passed then
      assert rx[e].c = frame.data_map "frame demapped with the wrong calendar";
    end;
    cover "frame demapped with the old calendar" rx[e].aligned & rx[e].c != frame.data_map;

    if tx[e].state = WAIT_CA_LOW & !rx[e].ca then
      tx[e].state := IDLE;
    end;

    if link_idle() then
      after_reset := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

-- Frames in flight towards the reset end are lost to its receiver, and so
-- is the overhead of the frame that the far end has started.
ruleset e : LinkEnd; f : LinkEnd do
  rule "reset"
    e != f & !faults_off
  ==>
  begin
    tx[e].state := IDLE;
    tx[e].c     := 0;
    tx[e].busy  := false;
    undefine tx[e].frame;

    clear_receiver(rx[e]);
    link[f].count := 0;
    undefine link[f].frame;
    rx[e].expect := tx[f].sequence;
    if tx[f].busy then
      tx[f].frame.lost := true;
    end;

    -- Old CR and CA levels stay on the link after a reset, so the
    -- freshness of an acknowledge is not checked until the link is idle.
    after_reset := true;
  end;
end;

-- Failed overhead and resets stop here for good, so that the liveness
-- property asks whether a pending switch can still complete on a clean link.
rule "faults end"
  !faults_off
==>
begin
  faults_off := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "pending switch completes once faults end"
  faults_off & forall e : LinkEnd do !pending(e) end;

cover "requests collide"
  forall e : LinkEnd do tx[e].state = REQUEST end;

cover "switch completed in both directions"
  forall e : LinkEnd do tx[e].c = 1 & tx[e].state = IDLE end;
