// ============================================================================
// scan_description_pkg.sv  Reader of a scan description file
// ============================================================================

package scan_description_pkg;

  class scan_chain_listing;
    string scan_in;
    string scan_out;
    string clock;
    int    length    = -1;
    int    inversion = -1;
    string flops    [$];
    bit    inverted [$];
  endclass

  string             listed_design;
  string             listed_source;
  string             listed_commit;
  int                listed_count = -1;
  scan_chain_listing listed_chains [int];

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Returns the number of faults found in the file, each reported as an
  // error, so that a file that cannot be read never passes.
  function automatic int read_scan_description(input string path);
    int                fd;
    int                number = 0;
    int                faults = 0;
    int                value;
    string             line;
    string             key;
    string             word;
    string             field [3];
    scan_chain_listing chain = null;
    int                index;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $error("scan description %s cannot be opened", path);
      return 1;
    end

    while ($fgets(line, fd)) begin
      number++;
      if (number == 1) begin
        if ($sscanf(line, "scan_description %s %s %s %s %s %s", field[0], listed_design, field[1],
                    listed_source, field[2], listed_commit) != 6 || field[0] != "design" ||
            field[1] != "source" || field[2] != "commit") begin
          $error("scan description %s: no header in line 1", path);
          faults++;
        end
        continue;
      end
      if ($sscanf(line, "%s", key) != 1 || key.substr(0, 0) == "#") begin
        continue;
      end

      if (chain == null) begin
        if (key == "chains" && $sscanf(line, "%s %d", key, value) == 2) begin
          listed_count = value;
        end else if (key == "chain" && $sscanf(line, "%s %d", key, value) == 2) begin
          chain = new();
          index = value;
        end else begin
          $error("scan description %s:%0d: %s outside a chain", path, number, key);
          faults++;
        end
      end else if (key == "flop" && $sscanf(line, "%s %s %d", key, word, value) == 3) begin
        chain.flops.push_back(word);
        chain.inverted.push_back(value != 0);
      end else if (key == "scan_in" && $sscanf(line, "%s %s", key, word) == 2) begin
        chain.scan_in = word;
      end else if (key == "scan_out" && $sscanf(line, "%s %s", key, word) == 2) begin
        chain.scan_out = word;
      end else if (key == "clock" && $sscanf(line, "%s %s", key, word) == 2) begin
        chain.clock = word;
      end else if (key == "length" && $sscanf(line, "%s %d", key, value) == 2) begin
        chain.length = value;
      end else if (key == "inversion" && $sscanf(line, "%s %d", key, value) == 2) begin
        chain.inversion = value;
      end else if (key == "end") begin
        if (chain.length != chain.flops.size()) begin
          $error("scan description %s: chain %0d has length %0d and %0d flops", path, index,
                 chain.length, chain.flops.size());
          faults++;
        end
        if (listed_chains.exists(index)) begin
          $error("scan description %s: chain %0d is listed twice", path, index);
          faults++;
        end
        listed_chains[index] = chain;
        chain = null;
      end else begin
        $error("scan description %s:%0d: cannot read %s", path, number, key);
        faults++;
      end
    end
    $fclose(fd);

    if (chain != null || listed_count != listed_chains.num()) begin
      $error("scan description %s: %0d chains declared, %0d complete", path, listed_count,
             listed_chains.num());
      faults++;
    end
    return faults;
  endfunction

endpackage
