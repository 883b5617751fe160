-- Trace ring in HyperRAM

const
  -- Two configurations: the ring with content-free records, and a smaller
  -- ring whose records carry the timestamp fields.
  DATING       : false;
  SLOTS        : 4;
  POSITIONS    : 2 * SLOTS;
  RECORD_DEPTH : 2;
  UPLOAD_DEPTH : DATING ? 1 : 2;

  -- The dating configuration writes the pattern and ends the training in
  -- one step, keeps no training count and leaves the progress proof to the
  -- ring configuration, to stay inside the time limit.
  SHORT_TRAINING : DATING;
  COUNTS         : DATING ? 1 : 2;
  PROGRESS       : !DATING;

  -- Free slots that a retrain needs, the one-slot pattern at this size
  RESERVE : 1;

  -- The hold ends at HOLD_LEVEL records, and the ring configuration lets at
  -- most PAUSE_RECORDS records arrive from the end of a hold to the end of
  -- its training. HOLD_LEVEL + PAUSE_RECORDS = RECORD_DEPTH, so a training
  -- that starts at the level cannot overflow the record FIFO.
  HOLD_LEVEL    : 1;
  PAUSE_RECORDS : 1;
  PAUSE_BOUND   : !DATING;

  -- Fault switches, false in the design. R5_UPLOAD resets only the usb end
  -- of the upload FIFO, and R5_HRAM leaves the read side of the ring out of
  -- the HyperRAM reset.
  FAULT_R5_UPLOAD        : false;
  FAULT_R5_HRAM          : false;
  FAULT_RP_NO_CHECK      : false;
  FAULT_RP_CHECK_IN_CORE : false;
  FAULT_NO_RESET_EXT     : false;
  FAULT_EXT_NOT_PENDING  : false;
  FAULT_EARLY_PUBLISH    : false;
  FAULT_NO_REWIND        : false;

  -- Retrain faults. PATTERN_AT_ZERO writes the pattern to slot 0 as the
  -- first training does, NO_ROOM drops the free-slot check, NO_PAUSE keeps
  -- the ring's bursts going, NO_DRAIN starts training with a read in flight,
  -- and STATUS_LATE clears the result only when training starts.
  -- REFUSAL_AS_RESET is a host that takes a refused retrain for a ring reset.
  -- NO_RETRAIN_WANTED lets the ring writer refill the room after a refusal,
  -- and NO_COUNT starts a retrain whatever count the write carries.
  FAULT_PATTERN_AT_ZERO   : false;
  FAULT_RETRAIN_NO_ROOM   : false;
  FAULT_RETRAIN_NO_PAUSE  : false;
  FAULT_RETRAIN_NO_DRAIN  : false;
  FAULT_STATUS_LATE       : false;
  FAULT_REFUSAL_AS_RESET  : false;
  FAULT_NO_RETRAIN_WANTED : false;
  FAULT_RETRAIN_NO_COUNT  : false;

  -- Hold faults. NO_HOLD starts the training at acceptance whatever the
  -- record FIFO holds, HOLD_NO_RESERVE lets the ring writer fill the
  -- pattern's room during the hold, and FAILED_NO_RESERVE lets it fill that
  -- room after a failed training.
  FAULT_RETRAIN_NO_HOLD   : false;
  FAULT_HOLD_NO_RESERVE   : false;
  FAULT_FAILED_NO_RESERVE : false;

type
  Pos        : 0..POSITIONS - 1;
  Slot       : 0..SLOTS - 1;
  Upper      : scalarset(2);
  Count      : 0..RECORD_DEPTH;
  UploadPtr  : 0..2 * UPLOAD_DEPTH - 1;
  UploadSlot : 0..UPLOAD_DEPTH - 1;
  TrainCount : 0..COUNTS - 1;
  Kind       : enum { REC_EXT, REC_BND };
  Op         : enum { OP_STATUS, OP_CLEAR, OP_RP, OP_REWIND, OP_RETRAIN, OP_CAPTURE };
  Training   : enum { TRAIN_IDLE, TRAIN_HELD, TRAIN_PENDING, TRAIN_PATTERN, TRAIN_SWEEP };
  Channel    : enum { CTL_IDLE, CTL_REQUEST, CTL_RESPONSE };
  HostMode   : enum { H_OFFLINE, H_RUN, H_STATUS, H_RP,
                      H_SYNC_REWIND, H_SYNC_READ, H_SYNC_CLEAR,
                      H_RETRAIN_COUNT, H_RETRAIN, H_REFUSED_STATUS,
                      H_RETRAIN_POLL, H_RETRAIN_STATUS };

  TraceRecord : record
    kind  : Kind;
    upper : Upper;
    pos   : Pos;
  end;

  Request : record
    op    : Op;
    value : Pos;
  end;

  Response : record
    failed    : boolean;
    reset_bit : boolean;
    rp        : Pos;
    shown     : boolean;
    count     : TrainCount;
  end;

var
  -- environment
  upper         : Upper;
  usb_reset_in  : boolean;
  hram_reset_in : boolean;

  -- core domain, record writer and record FIFO
  ext_needed   : boolean;
  record_fifo  : array [0..RECORD_DEPTH - 1] of TraceRecord;
  record_count : Count;
  status_copy  : boolean;

  -- hram domain
  ring         : array [Slot] of TraceRecord;
  wq_pos       : Pos;
  wp           : Pos;
  rp           : Pos;
  up           : Pos;
  write_valid  : boolean;
  write_record : TraceRecord;
  read_valid   : boolean;
  read_dropped : boolean;
  read_pos     : Pos;
  status_reset : boolean;
  training     : Training;
  last_failed  : boolean;
  pattern_pos  : Pos;
  result_shown : boolean;
  train_count  : TrainCount;
  retrain_wanted : boolean;
  read_garbled : boolean;

  -- upload FIFO, hram to usb
  upload       : array [UploadSlot] of TraceRecord;
  upload_write : UploadPtr;
  upload_read  : UploadPtr;

  -- control crossing, host to hram through the core
  ctl          : Channel;
  ctl_orphan   : boolean;
  ctl_request  : Request;
  ctl_response : Response;

  -- usb domain and host software
  host          : HostMode;
  host_pos      : Pos;
  host_upper    : Upper;
  host_rp       : Pos;
  host_rp_upper : Upper;
  rp_unsure     : boolean;
  sent_rp       : Pos;
  sent_upper    : Upper;
  after_reset   : boolean;
  host_count    : TrainCount;

  -- checker state
  reset_unseen  : boolean;
  tainted       : boolean;
  ended_since   : boolean;
  room_made     : boolean;
  write_accepted : boolean;
  retrain_pause  : boolean;
  pause_arrivals : 0..PAUSE_RECORDS;
  hold_full      : boolean;

-- distance helpers on ring positions
function distance(origin : Pos; target : Pos) : Pos;
begin
  return (target + POSITIONS - origin) % POSITIONS;
end;

function next(p : Pos) : Pos;
begin
  return (p + 1) % POSITIONS;
end;

function upload_count() : 0..2 * UPLOAD_DEPTH - 1;
begin
  return (upload_write + 2 * UPLOAD_DEPTH - upload_read) % (2 * UPLOAD_DEPTH);
end;

-- write bursts go on through a hold and after a failed training, reads
-- only while the capture is trusted
function writes_allowed() : boolean;
begin
  return training = TRAIN_IDLE | training = TRAIN_HELD | FAULT_RETRAIN_NO_PAUSE;
end;

function reads_allowed() : boolean;
begin
  return ((training = TRAIN_IDLE | training = TRAIN_HELD) & !last_failed) |
         FAULT_RETRAIN_NO_PAUSE;
end;

function ring_room() : 0..SLOTS;
begin
  return SLOTS - distance(rp, wq_pos);
end;

-- slots that the ring writer leaves free for a pattern
function kept_free() : 0..RESERVE;
begin
  if (retrain_wanted & !FAULT_NO_RETRAIN_WANTED) |
     (training = TRAIN_HELD & !FAULT_HOLD_NO_RESERVE) |
     (training = TRAIN_IDLE & last_failed & !FAULT_FAILED_NO_RESERVE) then
    return RESERVE;
  else
    return 0;
  end;
end;

-- a training step spoils a read that is still in flight
procedure training_step();
begin
  if read_valid then
    read_garbled := true;
  end;
end;

-- close the record budget of a retrain
procedure end_pause();
begin
  retrain_pause := false;
  undefine pause_arrivals;
  undefine hold_full;
end;

-- end the hold, after which no burst is requested
procedure end_hold();
begin
  training := TRAIN_PENDING;
  last_failed := false;
  if PAUSE_BOUND then
    retrain_pause := true;
    pause_arrivals := 0;
    hold_full := ring_room() <= RESERVE;
  end;
end;

-- record writer
procedure push_record(kind : Kind);
begin
  undefine record_fifo[record_count];
  if DATING then
    record_fifo[record_count].kind := kind;
    record_fifo[record_count].upper := upper;
  end;
  record_count := record_count + 1;
end;

function writer_space(look_full : boolean) : boolean;
begin
  return !look_full & !hram_reset_in & record_count < RECORD_DEPTH;
end;

-- crossing resets
procedure clear_upload();
begin
  upload_read := 0;
  if !FAULT_R5_UPLOAD then
    undefine upload;
    upload_write := 0;
    if read_valid then
      read_dropped := true;
    end;
  end;
end;

procedure assert_hram_reset();
begin
  undefine ring;
  wq_pos := 0;
  wp := 0;
  if !FAULT_R5_HRAM then
    rp := 0;
    up := 0;
  end;
  write_valid := false;
  undefine write_record;
  read_valid := false;
  read_dropped := false;
  read_garbled := false;
  undefine read_pos;
  status_reset := true;
  reset_unseen := true;

  -- the first training writes its pattern at slot 0
  training := TRAIN_PATTERN;
  last_failed := false;
  pattern_pos := 0;
  result_shown := false;
  train_count := 0;
  retrain_wanted := false;
  room_made := false;
  write_accepted := false;
  end_pause();

  -- core end of the record FIFO
  undefine record_fifo;
  record_count := 0;
  if DATING & !FAULT_NO_RESET_EXT then
    ext_needed := true;
  end;

  -- upload FIFO, both ends
  clear_upload();

  -- control crossing, the core end answers for the hram end
  if ctl = CTL_REQUEST then
    undefine ctl_request;
    if ctl_orphan then
      ctl := CTL_IDLE;
      ctl_orphan := false;
    else
      ctl := CTL_RESPONSE;
      ctl_response.failed := true;
      undefine ctl_response.reset_bit;
      undefine ctl_response.rp;
      undefine ctl_response.shown;
      undefine ctl_response.count;
    end;
  end;
end;

procedure assert_usb_reset();
begin
  host := H_OFFLINE;
  undefine host_pos;
  undefine host_upper;
  tainted := false;

  -- upload FIFO, rewound to the host's read pointer
  clear_upload();
  up := rp;

  -- control crossing, the host's leg is lost
  if ctl = CTL_REQUEST then
    ctl_orphan := true;
  elsif ctl = CTL_RESPONSE then
    ctl := CTL_IDLE;
    undefine ctl_response;
  end;
end;

-- host side of the control crossing
procedure host_issue(op : Op; value : Pos);
begin
  ctl_request.op := op;
  if op = OP_RP | op = OP_RETRAIN then
    ctl_request.value := value;
  else
    undefine ctl_request.value;
  end;
  if FAULT_RP_CHECK_IN_CORE & op = OP_RP & status_copy then
    ctl := CTL_RESPONSE;
    undefine ctl_request;
    ctl_response.failed := true;
    undefine ctl_response.reset_bit;
    undefine ctl_response.rp;
    undefine ctl_response.shown;
    undefine ctl_response.count;
  else
    ctl := CTL_REQUEST;
  end;
end;

-- copy a timestamp extension value that may be unknown
procedure copy_upper(var target : Upper; source : Upper);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure accept_records();
begin
  assert !tainted "record from a reset ring accepted";
end;

procedure start_resync();
begin
  tainted := false;
  undefine host_pos;
  undefine host_upper;
  host := H_SYNC_REWIND;
  host_issue(OP_REWIND, 0);
end;

ruleset initial : Upper do
  startstate "trace start"
  begin
    upper := initial;
    usb_reset_in := false;
    hram_reset_in := false;

    ext_needed := DATING;
    undefine record_fifo;
    record_count := 0;
    status_copy := true;

    undefine ring;
    wq_pos := 0;
    wp := 0;
    rp := 0;
    up := 0;
    write_valid := false;
    undefine write_record;
    read_valid := false;
    read_dropped := false;
    read_garbled := false;
    undefine read_pos;
    status_reset := true;
    training := TRAIN_PATTERN;
    last_failed := false;
    pattern_pos := 0;
    result_shown := false;
    train_count := 0;
    retrain_wanted := false;

    undefine upload;
    upload_write := 0;
    upload_read := 0;

    ctl := CTL_IDLE;
    ctl_orphan := false;
    undefine ctl_request;
    undefine ctl_response;

    host := H_OFFLINE;
    undefine host_pos;
    undefine host_upper;
    host_rp := 0;
    undefine host_rp_upper;
    rp_unsure := false;
    undefine sent_rp;
    undefine sent_upper;
    after_reset := true;
    undefine host_count;

    reset_unseen := true;
    tainted := false;
    ended_since := true;
    room_made := false;
    write_accepted := false;
    retrain_pause := false;
    undefine pause_arrivals;
    undefine hold_full;
  end;
end;

-- environment
ruleset value : Upper do
  rule "upper timestamp bits change"
    DATING & value != upper ==>
  begin
    upper := value;
    ext_needed := true;
  end;
end;

rule "usb reset asserted"
  !usb_reset_in ==>
begin
  usb_reset_in := true;
  assert_usb_reset();
end;

rule "usb reset released"
  usb_reset_in ==>
begin
  usb_reset_in := false;
end;

rule "hram reset asserted"
  !hram_reset_in ==>
begin
  hram_reset_in := true;
  assert_hram_reset();
end;

rule "hram reset released"
  hram_reset_in ==>
begin
  hram_reset_in := false;
end;

-- core domain
ruleset look_full_ext : boolean; look_full_boundary : boolean do
  rule "boundary event"
    !retrain_pause | pause_arrivals < PAUSE_RECORDS ==>
  begin
    -- count the record against the retrain's budget
    if retrain_pause then
      assert record_count < RECORD_DEPTH | hold_full
        "record FIFO overflow in a training below a full ring";
      pause_arrivals := pause_arrivals + 1;
    end;

    -- store the extension first
    if ext_needed then
      if writer_space(look_full_ext) then
        push_record(REC_EXT);
        ext_needed := false;
      elsif FAULT_EXT_NOT_PENDING then
        ext_needed := false;
      end;
    end;

    -- then the boundary record, dropped while an extension is owed
    if !ext_needed & writer_space(look_full_boundary) then
      push_record(REC_BND);
    elsif DATING then
      ext_needed := true;
    end;
  end;
end;

rule "core samples the status bit"
  FAULT_RP_CHECK_IN_CORE & status_copy != status_reset ==>
begin
  status_copy := status_reset;
end;

-- hram domain
rule "ring writer takes a record"
  !hram_reset_in & writes_allowed() & record_count > 0 & !write_valid &
  ring_room() > kept_free() ==>
begin
  write_record := record_fifo[0];
  write_record.pos := wq_pos;
  write_valid := true;
  wq_pos := next(wq_pos);
  if FAULT_EARLY_PUBLISH then
    wp := wq_pos;
  end;
  for i : 0..RECORD_DEPTH - 1 do
    if i + 1 < record_count then
      record_fifo[i] := record_fifo[i + 1];
    else
      undefine record_fifo[i];
    end;
  end;
  record_count := record_count - 1;
end;

rule "hyperram write completes"
  write_valid ==>
begin
  ring[write_record.pos % SLOTS] := write_record;
  if !FAULT_EARLY_PUBLISH then
    wp := next(write_record.pos);
  end;
  write_valid := false;
  undefine write_record;
end;

rule "read engine issues a read"
  !hram_reset_in & !usb_reset_in & reads_allowed() & !read_valid & up != wp &
  upload_count() < UPLOAD_DEPTH ==>
begin
  read_valid := true;
  read_dropped := false;
  read_garbled := training = TRAIN_PATTERN | training = TRAIN_SWEEP | last_failed;
  read_pos := up;
  up := next(up);
end;

rule "hyperram read completes"
  read_valid & (read_dropped | upload_count() < UPLOAD_DEPTH) ==>
begin
  if !read_dropped then
    assert !isundefined(ring[read_pos % SLOTS].pos) "read of a slot not written since the reset";
    assert ring[read_pos % SLOTS].pos = read_pos "read returned another record";
    upload[upload_write % UPLOAD_DEPTH] := ring[read_pos % SLOTS];
    if read_garbled then
      upload[upload_write % UPLOAD_DEPTH].pos := next(read_pos);
    end;
    upload_write := (upload_write + 1) % (2 * UPLOAD_DEPTH);
  end;
  read_valid := false;
  read_dropped := false;
  read_garbled := false;
  undefine read_pos;
end;

rule "hram serves a control request"
  !hram_reset_in & ctl = CTL_REQUEST ==>
var
  accepted : boolean;
begin
  ctl_response.failed := false;
  undefine ctl_response.reset_bit;
  undefine ctl_response.rp;
  undefine ctl_response.shown;
  undefine ctl_response.count;

  switch ctl_request.op
  case OP_STATUS:
    ctl_response.reset_bit := status_reset;
    ctl_response.rp := rp;
  case OP_CLEAR:
    status_reset := false;
    reset_unseen := false;
  case OP_REWIND:
    if !FAULT_NO_REWIND then
      clear_upload();
      up := rp;
    end;
  case OP_CAPTURE:
    ctl_response.shown := result_shown;
    ctl_response.count := train_count;
  case OP_RETRAIN:
    if training != TRAIN_IDLE then
      -- a held or running training gives the next result
      ended_since := false;
    elsif ctl_request.value != train_count & !FAULT_RETRAIN_NO_COUNT then
      -- a resent write whose first copy has already trained
    elsif ring_room() >= RESERVE | FAULT_RETRAIN_NO_ROOM then
      assert !write_accepted "one retrain write started two trainings";
      write_accepted := COUNTS > 1;
      ended_since := false;
      retrain_wanted := false;
      room_made := false;
      if FAULT_RETRAIN_NO_HOLD then
        end_hold();
      else
        training := TRAIN_HELD;
      end;
      if !FAULT_STATUS_LATE then
        result_shown := false;
      end;
    else
      assert !room_made "retrain refused again after the host made room";
      assert !last_failed "retrain refused for room after a failed training";
      retrain_wanted := true;
      ctl_response.failed := true;
    end;
  case OP_RP:
    accepted := !status_reset | FAULT_RP_NO_CHECK | FAULT_RP_CHECK_IN_CORE;
    if accepted then
      assert distance(rp, ctl_request.value) <= distance(rp, wp)
        "read pointer moved past the written records";
      -- keep the upload side at or past the new read pointer
      if read_valid & distance(rp, read_pos) < distance(rp, ctl_request.value) then
        read_dropped := true;
      end;
      if distance(rp, ctl_request.value) > distance(rp, up) then
        up := ctl_request.value;
      end;
      if !DATING & retrain_wanted & ctl_request.value != rp then
        room_made := true;
      end;
      rp := ctl_request.value;
    else
      ctl_response.failed := true;
    end;
  end;

  undefine ctl_request;
  if ctl_orphan then
    ctl := CTL_IDLE;
    ctl_orphan := false;
    undefine ctl_response;
  else
    ctl := CTL_RESPONSE;
  end;
end;

-- read capture retrain in the hram domain
rule "hold ends"
  !hram_reset_in & training = TRAIN_HELD &
  (record_count <= HOLD_LEVEL | ring_room() <= RESERVE) ==>
begin
  end_hold();
end;

rule "training starts after the burst in flight"
  !hram_reset_in & training = TRAIN_PENDING &
  ((!write_valid & !read_valid) | FAULT_RETRAIN_NO_DRAIN) ==>
begin
  training_step();
  training := TRAIN_PATTERN;
  pattern_pos := FAULT_PATTERN_AT_ZERO ? 0 : wq_pos;
  if FAULT_STATUS_LATE then
    result_shown := false;
  end;
end;

rule "training writes its pattern"
  !SHORT_TRAINING & !hram_reset_in & training = TRAIN_PATTERN ==>
begin
  training_step();
  undefine ring[pattern_pos % SLOTS];
  undefine pattern_pos;
  training := TRAIN_SWEEP;
end;

ruleset passed : boolean do
  rule "training ends"
    !hram_reset_in &
    (training = TRAIN_SWEEP | (SHORT_TRAINING & training = TRAIN_PATTERN)) ==>
  begin
    training_step();
    if training = TRAIN_PATTERN then
      undefine ring[pattern_pos % SLOTS];
      undefine pattern_pos;
    end;
    training := TRAIN_IDLE;
    last_failed := !passed;
    end_pause();
    result_shown := true;
    train_count := (train_count + 1) % COUNTS;
    ended_since := true;
  end;
end;

-- usb domain and host
rule "host starts after a reset"
  !usb_reset_in & host = H_OFFLINE & ctl = CTL_IDLE ==>
begin
  start_resync();
end;

rule "host takes a record"
  !usb_reset_in & host = H_RUN & upload_count() > 0 ==>
var
  item : TraceRecord;
begin
  assert upload_count() <= UPLOAD_DEPTH "upload FIFO overflow";
  assert !isundefined(upload[upload_read % UPLOAD_DEPTH].pos) "upload entry read while empty";
  item := upload[upload_read % UPLOAD_DEPTH];
  undefine upload[upload_read % UPLOAD_DEPTH];
  upload_read := (upload_read + 1) % (2 * UPLOAD_DEPTH);

  if reset_unseen then
    tainted := true;
  else
    assert item.pos = host_pos "record out of order";
    if DATING then
      if item.kind = REC_EXT then
        host_upper := item.upper;
      else
        assert !isundefined(host_upper) "record with no timestamp extension";
        assert host_upper = item.upper "record dated with a stale extension";
      end;
    end;
  end;
  host_pos := next(host_pos);
end;

rule "host reads the status"
  !usb_reset_in & host = H_RUN & ctl = CTL_IDLE & host_pos != host_rp ==>
begin
  host := H_STATUS;
  host_issue(OP_STATUS, 0);
end;

rule "host writes the read pointer"
  !usb_reset_in & host = H_RUN & ctl = CTL_IDLE & host_pos != host_rp ==>
begin
  host := H_RP;
  sent_rp := host_pos;
  copy_upper(sent_upper, host_upper);
  rp_unsure := true;
  host_issue(OP_RP, host_pos);
end;

rule "host starts a retrain"
  !usb_reset_in & host = H_RUN & ctl = CTL_IDLE ==>
begin
  -- read the training count first, where the model keeps one
  write_accepted := false;
  if COUNTS > 1 then
    host := H_RETRAIN_COUNT;
    host_issue(OP_CAPTURE, 0);
  else
    host_count := 0;
    host := H_RETRAIN;
    host_issue(OP_RETRAIN, host_count);
  end;
end;

-- A lost response makes the host port send the same write again.
rule "retrain response lost and the write resent"
  COUNTS > 1 & !usb_reset_in & host = H_RETRAIN & ctl = CTL_RESPONSE ==>
begin
  undefine ctl_response;
  host_issue(OP_RETRAIN, host_count);
end;

rule "host gets a response"
  !usb_reset_in & ctl = CTL_RESPONSE ==>
var
  response : Response;
begin
  assert host != H_RUN & host != H_OFFLINE "response with no request outstanding";
  response := ctl_response;
  ctl := CTL_IDLE;
  undefine ctl_response;

  switch host
  case H_STATUS:
    if response.failed | response.reset_bit then
      after_reset := true;
      start_resync();
    else
      accept_records();
      host := H_RUN;
    end;

  case H_RP:
    rp_unsure := false;
    if response.failed then
      after_reset := true;
      start_resync();
    else
      accept_records();
      host_rp := sent_rp;
      copy_upper(host_rp_upper, sent_upper);
      host := H_RUN;
    end;
    undefine sent_rp;
    undefine sent_upper;

  case H_SYNC_CLEAR:
    host := H_SYNC_REWIND;
    host_issue(OP_REWIND, 0);

  case H_RETRAIN_COUNT:
    if response.failed then
      start_resync();
    elsif response.shown then
      host_count := response.count;
      host := H_RETRAIN;
      host_issue(OP_RETRAIN, host_count);
    else
      host_issue(OP_CAPTURE, 0);
    end;

  -- A refused retrain is no ring reset, so only a status read may drop the
  -- host's timestamp extension.
  case H_RETRAIN:
    undefine host_count;
    if response.failed then
      if FAULT_REFUSAL_AS_RESET then
        after_reset := true;
        start_resync();
      else
        host := H_REFUSED_STATUS;
        host_issue(OP_STATUS, 0);
      end;
    else
      host := H_RETRAIN_POLL;
      host_issue(OP_CAPTURE, 0);
    end;

  -- ring_reset clear, so the ring was full: free room by the usual rules
  case H_REFUSED_STATUS:
    if response.failed | response.reset_bit then
      after_reset := true;
      start_resync();
    else
      accept_records();
      host := H_RUN;
    end;

  case H_RETRAIN_POLL:
    if response.failed then
      start_resync();
    elsif response.shown then
      host := H_RETRAIN_STATUS;
      host_issue(OP_STATUS, 0);
    else
      host_issue(OP_CAPTURE, 0);
    end;

  -- ring_reset decides whose result the poll saw
  case H_RETRAIN_STATUS:
    if response.failed | response.reset_bit then
      after_reset := true;
      start_resync();
    else
      assert ended_since "result of an earlier training taken as the retrain's";
      accept_records();
      host := H_RUN;
    end;

  case H_SYNC_REWIND:
    if response.failed then
      host_issue(OP_REWIND, 0);
    else
      host := H_SYNC_READ;
      host_issue(OP_STATUS, 0);
    end;

  case H_SYNC_READ:
    if response.failed then
      host := H_SYNC_REWIND;
      host_issue(OP_REWIND, 0);
    elsif response.reset_bit then
      after_reset := true;
      host := H_SYNC_CLEAR;
      host_issue(OP_CLEAR, 0);
    else
      -- restart from the ring's own read pointer
      if after_reset then
        undefine host_rp_upper;
      elsif rp_unsure & response.rp = sent_rp then
        copy_upper(host_rp_upper, sent_upper);
      else
        assert response.rp = host_rp "read pointer unknown to the host";
      end;
      host_rp := response.rp;
      host_pos := response.rp;
      copy_upper(host_upper, host_rp_upper);
      rp_unsure := false;
      undefine sent_rp;
      undefine sent_upper;
      after_reset := false;
      host := H_RUN;
    end;
  end;
end;

-- ring pointers
invariant "pointers in order"
  distance(rp, up) <= distance(rp, wp) &
  distance(rp, wp) <= distance(rp, wq_pos) &
  distance(rp, wq_pos) <= SLOTS;

invariant "every record between the pointers is current"
  forall i : 0..SLOTS - 1 do
    i < distance(rp, wp) ->
    (!isundefined(ring[(rp + i) % SLOTS].pos) &
     ring[(rp + i) % SLOTS].pos = (rp + i) % POSITIONS)
  end;

invariant "upload FIFO within its depth"
  upload_count() <= UPLOAD_DEPTH;

-- progress
liveness "host catches up with the writer"
  !PROGRESS | (host = H_RUN & rp = wp & host_pos = rp & record_count = 0 & !write_valid);
