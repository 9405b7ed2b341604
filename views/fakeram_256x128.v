// Simulation model of the 256x128 SRAM macro

// The project's own model of fakeram_256x128, with the pins of the macro's LEF and Liberty views.
// The kit's model ORs a write into the stored word, where the design expects a plain write, and
// cannot take a read fault.
// On each rising clock edge with ce_in set, an unknown write enable or address spoils every word,
// a write replaces the addressed word, and rd_out takes the word as it was before the edge. A
// cycle without ce_in leaves rd_out unknown. With LSA_MACRO_FAULTS defined, the testbench can
// stick one bit of the read data (tb/lsa_macro_faults.svh).

`ifdef LSA_MACRO_FAULTS
`include "lsa_macro_faults.svh"
`endif

module fakeram_256x128 #(
   parameter BITS = 128,
   parameter WORD_DEPTH = 256,
   parameter ADDR_WIDTH = 8,
   parameter corrupt_mem_on_X_p = 1
) (
   output reg [BITS-1:0]   rd_out,
   input  [ADDR_WIDTH-1:0] addr_in,
   input                   we_in,
   input  [BITS-1:0]       wd_in,
   input                   clk,
   input                   ce_in
);

   reg  [BITS-1:0] words [0:WORD_DEPTH-1];
   reg  [BITS-1:0] read_word;
   wire            unknown_request = (^we_in === 1'bx) || (^addr_in === 1'bx);
   integer         word;

`ifdef LSA_MACRO_FAULTS
   int macro_number;

   initial macro_number = lsa_macro_faults::number_of($sformatf("%m"));
`endif

   // array
   always @(posedge clk)
      if (ce_in) begin
         if (corrupt_mem_on_X_p && unknown_request) begin
            for (word = 0; word < WORD_DEPTH; word = word + 1)
               words[word] <= {BITS{1'bx}};
            $display("%m: every word spoilt by we_in %b, addr_in %h", we_in, addr_in);
         end else if (we_in)
            words[addr_in] <= wd_in;
      end

   // read port
   always @(posedge clk)
      if (ce_in) begin
         read_word = words[addr_in];
`ifdef LSA_MACRO_FAULTS
         if (lsa_macro_faults::hits(macro_number, addr_in)) begin
            read_word[lsa_macro_faults::stuck_bit] = lsa_macro_faults::stuck_value;
            lsa_macro_faults::faulty_reads++;
         end
`endif
         rd_out <= read_word;
      end else
         rd_out <= {BITS{1'bx}};

endmodule
