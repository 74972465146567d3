// ============================================================================
// hash_rank_tb.sv  Rank of the four way indexes over GF(2)
// ============================================================================

`timescale 1ns/1ps

module hash_rank_tb;

  logic [119:0] key;
  logic [31:0]  index;

  h3_hash hash (
    .key   (key),
    .index (index)
  );

  // Basis of the index vectors, by leading bit
  logic [31:0] basis [32];
  bit          basis_used [32];
  int          rank;
  logic [31:0] vector;

  // Check values of the Sooke-FT Interface Specification, section 4.2
  logic [119:0] check_key [5];
  logic [31:0]  check_index [5];
  int           mismatches;

  initial begin
    for (int b = 0; b < 32; b++)
      basis_used[b] = 0;
    rank = 0;

    // Each key bit alone gives its row of the four ways
    for (int k = 0; k < 120; k++) begin
      key = '0;
      key[k] = 1'b1;
      #1;
      if ($isunknown(index)) begin
        $display("FAIL hash_rank index unknown for key bit %0d", k);
        $finish;
      end

      vector = index;
      for (int b = 31; b >= 0; b--) begin
        if (vector[b]) begin
          if (basis_used[b]) begin
            vector = vector ^ basis[b];
          end else begin
            basis_used[b] = 1;
            basis[b]      = vector;
            rank++;
            break;
          end
        end
      end
    end

    // {index_3, index_2, index_1, index_0}
    check_key[0] = 120'h000000000000000000000000000001;
    check_key[1] = 120'h800000000000000000000000000000;
    check_key[2] = 120'hFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF;
    check_key[3] = 120'h0123456789ABCDEF0123456789ABCD;
    check_key[4] = 120'h00112233445566778899AABBCCDDEE;
    check_index[0] = 32'hAB385119;
    check_index[1] = 32'h085A208F;
    check_index[2] = 32'hD0064036;
    check_index[3] = 32'h371BCCB5;
    check_index[4] = 32'hD1CEBCEC;

    mismatches = 0;
    for (int c = 0; c < 5; c++) begin
      key = check_key[c];
      #1;
      if (index !== check_index[c]) begin
        $display("FAIL hash_rank check value of key %h: %h, expected %h", check_key[c], index, check_index[c]);
        mismatches++;
      end
    end

    if (rank != 32)
      $display("FAIL hash_rank rank %0d of 32", rank);
    else if (mismatches != 0)
      $display("FAIL hash_rank %0d check values differ", mismatches);
    else
      $display("PASS hash_rank rank 32 of 32, 5 check values");
    $finish;
  end

endmodule
