// =============================================================================
// kkr_tb_vectors.svh : reference model vectors from tests/cases
// =============================================================================

  localparam int MAX_LINES = 2048;
  localparam int MAX_ERROR_WORDS = 512;

  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_DATAPATH = 1;
  localparam int CASE_LEVEL    = 2;
  localparam int LEVEL_LINES   = 256;

  localparam int TABLE_NONE       = 0;
  localparam int TABLE_WORKLOAD   = 1;
  localparam int TABLE_WORKLOAD_B = 2;
  localparam int TABLE_DATAPATH   = 3;

  logic [383:0]  workload_in    [MAX_LINES];
  logic [1023:0] workload_out   [MAX_LINES];
  logic [1023:0] workload_out_b [MAX_LINES];
  logic [383:0]  datapath_in    [MAX_LINES];
  logic [1023:0] datapath_out   [MAX_LINES];
  int            workload_lines = 0;
  int            datapath_lines = 0;

  logic [15:0]   reset_coef      [4] = '{16'h0000, 16'h4000, 16'h0000, 16'h0000};
  logic [15:0]   workload_coef   [4];
  logic [15:0]   workload_coef_b [4];
  logic [15:0]   datapath_coef   [4];

  // Error words of an err.txt file
  int error_words = 0;
  int error_init [5];
  int error_block [MAX_ERROR_WORDS];
  int error_index [MAX_ERROR_WORDS][4];
  int error_radial [MAX_ERROR_WORDS][4];
  int error_after [MAX_ERROR_WORDS][4];
  int error_mu [MAX_ERROR_WORDS];
  int error_exclude [MAX_ERROR_WORDS];

  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    lines = 0;
    while ($fgets(text, file) > 0)
      if (text.len() > 8)
        lines++;
    $fclose(file);
    return lines;
  endfunction

  logic [15:0]   coefficient_file [4];

  function automatic void read_coefficients(input string path, output logic [15:0] values [4]);
    $readmemh(path, coefficient_file);
    values = coefficient_file;
  endfunction

  function automatic void load_workload();
    workload_lines = count_lines("tests/cases/workload.in.hex");
    check(workload_lines > 16 && workload_lines <= MAX_LINES, "workload vectors have a usable length");
    check(count_lines("tests/cases/workload.out.hex") == workload_lines, "workload.out.hex has one line per block");
    check(count_lines("tests/cases/workload.outB.hex") == workload_lines, "workload.outB.hex has one line per block");
    $readmemh("tests/cases/workload.in.hex", workload_in, 0, workload_lines - 1);
    $readmemh("tests/cases/workload.out.hex", workload_out, 0, workload_lines - 1);
    $readmemh("tests/cases/workload.outB.hex", workload_out_b, 0, workload_lines - 1);
    read_coefficients("tests/cases/workload.coef.hex", workload_coef);
    read_coefficients("tests/cases/workload.coefB.hex", workload_coef_b);
  endfunction

  function automatic void load_datapath();
    datapath_lines = count_lines("tests/cases/datapath.in.hex");
    check(datapath_lines > 16 && datapath_lines <= MAX_LINES, "datapath vectors have a usable length");
    check(count_lines("tests/cases/datapath.out.hex") == datapath_lines, "datapath.out.hex has one line per block");
    $readmemh("tests/cases/datapath.in.hex", datapath_in, 0, datapath_lines - 1);
    $readmemh("tests/cases/datapath.out.hex", datapath_out, 0, datapath_lines - 1);
    read_coefficients("tests/cases/datapath.coef.hex", datapath_coef);
  endfunction

  // A later init line changes MU and an exclude line LANE_EXCLUDE for the words below it
  function automatic void load_errors(input string path);
    int    file;
    int    fields;
    int    mu;
    int    exclude;
    int    value [13];
    string text;
    string word;
    error_words = 0;
    mu = 6;
    exclude = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      fields = $sscanf(text, "%s", word);
      if (fields < 1 || word.len() == 0 || word[0] == "#")
        continue;
      if (word == "init") begin
        fields = $sscanf(text, "init %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4]);
        check(fields == 5, $sformatf("%s: init line has five numbers", path));
        if (error_words == 0)
          for (int k = 0; k < 5; k++)
            error_init[k] = value[k];
        else
          for (int k = 0; k < 4; k++)
            check(value[k] == error_after[error_words - 1][k], $sformatf("%s: a later init line continues the coefficients", path));
        mu = value[4];
        continue;
      end
      if (word == "exclude") begin
        fields = $sscanf(text, "exclude %d", exclude);
        check(fields == 1 && exclude >= 0 && exclude <= 255, $sformatf("%s: exclude line holds one value of 0 to 255", path));
        continue;
      end
      fields = $sscanf(text, "%d %d %d %d %d %d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4],
                       value[5], value[6], value[7], value[8], value[9], value[10], value[11], value[12]);
      if (fields != 13) begin
        fail($sformatf("%s: unreadable line '%s'", path, text));
        continue;
      end
      if (error_words >= MAX_ERROR_WORDS)
        break;
      error_block[error_words] = value[0];
      for (int n = 0; n < 4; n++) begin
        error_index[error_words][n]  = value[1 + 2 * n];
        error_radial[error_words][n] = value[2 + 2 * n];
        error_after[error_words][n]  = value[9 + n];
      end
      error_mu[error_words] = mu;
      error_exclude[error_words] = exclude;
      error_words++;
    end
    $fclose(file);
    $display("%s: %0d error words", path, error_words);
  endfunction

  // The level case sends level_sample in all 64 places of every block
  logic [5:0] level_sample = '0;

  function automatic int lines_of_case(input int case_id);
    case (case_id)
      CASE_DATAPATH : return datapath_lines;
      CASE_LEVEL    : return LEVEL_LINES;
      default       : return workload_lines;
    endcase
  endfunction

  function automatic logic [383:0] input_line(input int case_id, input int line);
    case (case_id)
      CASE_DATAPATH : return datapath_in[line];
      CASE_LEVEL    : return {64{level_sample}};
      default       : return workload_in[line];
    endcase
  endfunction

  function automatic logic [1023:0] expected_line(input int table_id, input int line);
    case (table_id)
      TABLE_WORKLOAD   : return workload_out[line];
      TABLE_WORKLOAD_B : return workload_out_b[line];
      TABLE_DATAPATH   : return datapath_out[line];
      default          : return '0;
    endcase
  endfunction

  function automatic int sample_of(input int case_id, input int line, input int index);
    logic [383:0] word;
    word = input_line(case_id, line);
    return int'(word[6 * index +: 6]);
  endfunction
