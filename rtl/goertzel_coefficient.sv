// ----------------------------------------------------------------------------
// goertzel_coefficient.sv
// Goertzel coefficients of the 64 spectrum bins
// ----------------------------------------------------------------------------

module goertzel_coefficient (
  input  logic [5:0]         bin,
  output logic signed [17:0] coefficient
);

  // round(2^16 2 cos(2 pi (2b + 1) / 256)), halves away from zero
  always_comb begin
    case (bin)
      6'd0:  coefficient = 18'sd131033;
      6'd1:  coefficient = 18'sd130717;
      6'd2:  coefficient = 18'sd130086;
      6'd3:  coefficient = 18'sd129142;
      6'd4:  coefficient = 18'sd127887;
      6'd5:  coefficient = 18'sd126324;
      6'd6:  coefficient = 18'sd124457;
      6'd7:  coefficient = 18'sd122289;
      6'd8:  coefficient = 18'sd119827;
      6'd9:  coefficient = 18'sd117077;
      6'd10: coefficient = 18'sd114044;
      6'd11: coefficient = 18'sd110737;
      6'd12: coefficient = 18'sd107162;
      6'd13: coefficient = 18'sd103330;
      6'd14: coefficient = 18'sd99249;
      6'd15: coefficient = 18'sd94929;
      6'd16: coefficient = 18'sd90379;
      6'd17: coefficient = 18'sd85613;
      6'd18: coefficient = 18'sd80640;
      6'd19: coefficient = 18'sd75472;
      6'd20: coefficient = 18'sd70123;
      6'd21: coefficient = 18'sd64605;
      6'd22: coefficient = 18'sd58931;
      6'd23: coefficient = 18'sd53116;
      6'd24: coefficient = 18'sd47172;
      6'd25: coefficient = 18'sd41115;
      6'd26: coefficient = 18'sd34959;
      6'd27: coefficient = 18'sd28718;
      6'd28: coefficient = 18'sd22408;
      6'd29: coefficient = 18'sd16045;
      6'd30: coefficient = 18'sd9642;
      6'd31: coefficient = 18'sd3217;
      6'd32: coefficient = -18'sd3217;
      6'd33: coefficient = -18'sd9642;
      6'd34: coefficient = -18'sd16045;
      6'd35: coefficient = -18'sd22408;
      6'd36: coefficient = -18'sd28718;
      6'd37: coefficient = -18'sd34959;
      6'd38: coefficient = -18'sd41115;
      6'd39: coefficient = -18'sd47172;
      6'd40: coefficient = -18'sd53116;
      6'd41: coefficient = -18'sd58931;
      6'd42: coefficient = -18'sd64605;
      6'd43: coefficient = -18'sd70123;
      6'd44: coefficient = -18'sd75472;
      6'd45: coefficient = -18'sd80640;
      6'd46: coefficient = -18'sd85613;
      6'd47: coefficient = -18'sd90379;
      6'd48: coefficient = -18'sd94929;
      6'd49: coefficient = -18'sd99249;
      6'd50: coefficient = -18'sd103330;
      6'd51: coefficient = -18'sd107162;
      6'd52: coefficient = -18'sd110737;
      6'd53: coefficient = -18'sd114044;
      6'd54: coefficient = -18'sd117077;
      6'd55: coefficient = -18'sd119827;
      6'd56: coefficient = -18'sd122289;
      6'd57: coefficient = -18'sd124457;
      6'd58: coefficient = -18'sd126324;
      6'd59: coefficient = -18'sd127887;
      6'd60: coefficient = -18'sd129142;
      6'd61: coefficient = -18'sd130086;
      6'd62: coefficient = -18'sd130717;
      6'd63: coefficient = -18'sd131033;
    endcase
  end

endmodule
