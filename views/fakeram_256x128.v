// fakeram_256x128 simulation model
//
// The project's own model of the 256x128 single-port macro. It behaves as the kit's model with its write
// made a plain one, as the sign-off bench corrects it, and it is written here so that the testbench can
// stick one bit of its read data when LSA_MACRO_FAULTS is defined (tb/lsa_macro_faults.svh). Pins match
// the macro's LEF and Liberty views.

`ifdef LSA_MACRO_FAULTS
`include "lsa_macro_faults.svh"
`endif

module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

`ifdef LSA_MACRO_FAULTS
   int macro_number;

   initial macro_number = lsa_macro_faults::number_of($sformatf("%m"));
`endif

   always @(posedge clk)
   begin
      if (ce_in)
      begin
         // corrupt the whole array on an unknown write enable or address
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx))
            )
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= 'x;
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x128", we_in, addr_in);
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end
         // a write cycle returns the old word
         rd_out <= mem[addr_in];
`ifdef LSA_MACRO_FAULTS
         if (lsa_macro_faults::hits(macro_number, addr_in))
         begin
            rd_out[lsa_macro_faults::stuck_bit] <= lsa_macro_faults::stuck_value;
            lsa_macro_faults::faulty_reads++;
         end
`endif
      end
      else
      begin
         // read data is undefined after a cycle without ce_in
         rd_out <= 'x;
      end
   end

endmodule
