const
  BANKS: 2;
  ROWS: 2;
  WRITE_DELAY: 3;
  QUEUE_DEPTH: 3;
  ADDRESSES: BANKS * ROWS;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  access_t: 0..ADDRESSES;
  queue_count_t: 0..QUEUE_DEPTH;

  write_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    data: boolean;
  end;

  stage_t: record
    present: boolean;
    write: write_t;
  end;

  memory_t: array [bank_t] of array [row_t] of boolean;

var
  -- engine
  e0: boolean;
  e1: boolean;
  e2: stage_t;
  e3: stage_t;
  e4: stage_t;
  queue: array [0..QUEUE_DEPTH-1] of write_t;
  queue_count: queue_count_t;
  banks: memory_t;

  -- writes of the last four packets sent
  history: array [1..WRITE_DELAY+1] of write_t;

  -- ghosts
  visible: memory_t;
  marked: boolean;

function bank_of(access: access_t): bank_t;
begin
  return (access - 1) / ROWS;
end;

function row_of(access: access_t): row_t;
begin
  return (access - 1) % ROWS;
end;

function same_write(a: write_t; b: write_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.bank = b.bank & a.row = b.row & a.data = b.data;
end;

procedure clear_write(var write: write_t);
begin
  undefine write;
  write.valid := false;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.present := false;
end;

startstate "reset"
begin
  e0 := false;
  e1 := false;
  clear_stage(e2);
  clear_stage(e3);
  clear_stage(e4);

  -- the three packets after reset write nothing
  for i: 0..QUEUE_DEPTH-1 do
    clear_write(queue[i]);
  end;
  queue_count := QUEUE_DEPTH;

  for i: 1..WRITE_DELAY+1 do
    clear_write(history[i]);
  end;
  for b: bank_t do
    for r: row_t do
      banks[b][r] := false;
      visible[b][r] := false;
    end;
  end;
  marked := false;
end;

ruleset enter: boolean; read: access_t; write: access_t; mark: boolean do
  rule "edge"
    (e1 | (read = 0 & write = 0))
    & (!mark | (write != 0 & !marked))
    & (read = 0 | !history[WRITE_DELAY].valid | bank_of(read) != history[WRITE_DELAY].bank)
  ==>
  var
    incoming: write_t;
    due: write_t;
  begin
    -- result of E4 joins the write queue
    if e4.present then
      assert queue_count < QUEUE_DEPTH "write queue overflow";
      queue[queue_count] := e4.write;
      queue_count := queue_count + 1;
    end;

    -- bank edge of the packet leaving E1
    clear_write(incoming);
    if e1 then
      -- one write in the whole run carries true and all others false, which is enough to catch
      -- any write made at the wrong edge, because the pipeline never looks at the data
      if write != 0 then
        incoming.valid := true;
        incoming.bank := bank_of(write);
        incoming.row := row_of(write);
        incoming.data := mark;
        if mark then
          marked := true;
        end;
      end;

      alias oldest: history[WRITE_DELAY+1] do
        if oldest.valid then
          visible[oldest.bank][oldest.row] := oldest.data;
        end;
      end;

      cover "bank edge after a run of bubbles" queue_count = QUEUE_DEPTH & !e2.present & !e3.present;
      assert queue_count > 0 "write queue empty at a bank edge";
      due := queue[0];
      for i: 1..QUEUE_DEPTH-1 do
        if i < queue_count then
          queue[i - 1] := queue[i];
        end;
      end;
      queue_count := queue_count - 1;
      clear_write(queue[queue_count]);
      assert same_write(due, history[WRITE_DELAY]) "write made at the edge of another packet than n+3";

      if read != 0 then
        cover "read and write at one edge" due.valid;
        cover "read of a row that packet m-1 or m-2 changes"
          exists k: 1..2 do
            history[k].valid & history[k].bank = bank_of(read) & history[k].row = row_of(read)
            & history[k].data != visible[bank_of(read)][row_of(read)]
          end;
        cover "read of a row that packet m-1 or m-2 changes, after bubbles"
          (!e2.present | !e3.present)
          & exists k: 1..2 do
            history[k].valid & history[k].bank = bank_of(read) & history[k].row = row_of(read)
            & history[k].data != visible[bank_of(read)][row_of(read)]
          end;
        cover "read of a row that packet m-4 changed"
          history[WRITE_DELAY+1].valid & history[WRITE_DELAY+1].bank = bank_of(read) & history[WRITE_DELAY+1].row = row_of(read)
          & history[WRITE_DELAY+1].data;
        assert !due.valid | due.bank != bank_of(read) "read and write in one bank at one edge";
        assert banks[bank_of(read)][row_of(read)] = visible[bank_of(read)][row_of(read)]
          "read does not return the latest write of packet m-4 or older";
      end;
      if due.valid then
        banks[due.bank][due.row] := due.data;
      end;

      for i := WRITE_DELAY+1 to 2 by -1 do
        history[i] := history[i - 1];
      end;
      history[1] := incoming;
    end;

    -- stages advance
    e4 := e3;
    e3 := e2;
    clear_stage(e2);
    if e1 then
      e2.present := true;
      e2.write := incoming;
    end;
    e1 := e0;
    e0 := enter;
  end;
end;
